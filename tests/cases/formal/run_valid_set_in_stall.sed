# run_valid is set by a marker in the time stage whether or not the stage advances.
/^          run_valid <= 1'b1;$/d
/^      if (!run_valid) begin$/i\
      if (time_kind == TOKEN_MARKER) begin\
        run_valid <= 1'b1;\
      end
