# entry_kind never takes a released marker, so the marker word stays at the entry.
s/^      end else if (head_event\[EVENT_BITS-2\] \&\& marker_release) begin$/      end else if (1'b0 \&\& marker_release) begin/
