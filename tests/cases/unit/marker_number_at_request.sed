# A start by the capture clock takes its marker number at its request, one core cycle after it sees the clock, so a marker that the run before wrote at the second edge is missed.
s/^      if (at_step\[ANCHOR_STEP\]) begin$/      if (build_start) begin/
s/push_number <= markers_written + 3'(start_kind == KIND_RESTART);/push_number <= markers_written + 3'(kind_next == KIND_RESTART);/
