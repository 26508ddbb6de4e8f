# anchor_fixed has no reset and takes a marker's anchor one stage late, as the marker leaves the product stage, so the marker and the word behind it are timed from the anchor before it.
/^      anchor_fixed <= '0;$/d
/^        anchor_fixed <= {restart_anchor, {FRACTION_BITS{1'b0}}};$/d
/^      if (product_rebase) begin$/i\
      if (product_kind == TOKEN_MARKER) begin\
        anchor_fixed <= {restart_anchor, {FRACTION_BITS{1'b0}}};\
      end
