# The merge keeps bounding a group that starts from the gated or reset state by its previous proposal until the new one is queued.
s/    end else if (fresh_capture) begin/    end else if (1'b0) begin/
s/    end else if (start_request && !fresh_start) begin/    end else if (1'b0) begin/
