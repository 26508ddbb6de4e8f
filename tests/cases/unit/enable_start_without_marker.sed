# A start by the enable bit builds its proposal at its request, as a start by the capture clock does, instead of waiting for its marker.
s/build_start = (start_request & fresh_start) | (waiting & marker_change & run_settled) | orphan_start;/build_start = start_request | orphan_start;/
