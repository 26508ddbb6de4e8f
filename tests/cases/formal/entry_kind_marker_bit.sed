# entry_kind takes bit 6 of the event as 1 for a word without its valid bit, so any such word counts as a marker once released.
s/^      end else if (head_event\[EVENT_BITS-2\] \&\& marker_release) begin$/      end else if (1'b1 \&\& marker_release) begin/
