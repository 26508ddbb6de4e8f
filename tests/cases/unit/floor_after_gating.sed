# The partition takes its latest edge plus 1 ps into the anchor even after its clock was gated.
s/assign use_floor = floor_valid & !gated_seen & /assign use_floor = floor_valid \& /
