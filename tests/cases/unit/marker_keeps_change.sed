# A marker taken with the new period no longer ends the pending change.
s/end else if (marker_taken \&\& marker_current) begin/end else if (marker_taken \&\& !marker_current) begin/
