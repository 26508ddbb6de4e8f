# The merge keeps bounding a group that starts by its previous proposal until the new one is queued.
s/      if (!bound_cap \&\& start_request) begin/      if (1'b0) begin/
