# STATUS[3] reads 0 whatever the pins hold.
s/GROUP_STATUS: register_data = {28'b0, period_busy, drained, overflow_sticky};/GROUP_STATUS: register_data = {28'b0, 1'b0, drained, overflow_sticky};/
