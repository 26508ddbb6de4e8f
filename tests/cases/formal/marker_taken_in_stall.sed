# A marker in the time stage sets run_valid and loads latest whether or not the stage advances.
/^          run_valid <= 1'b1;$/d
/^      if (!run_valid) begin$/i\
      if (time_kind == TOKEN_MARKER) begin\
        latest <= time_value;\
        run_valid <= 1'b1;\
      end
