# A start by the capture clock takes its marker number three cycles after it sees the clock, which a marker that the run before wrote at the second edge reaches late when its synchronizer resolves a cycle after the toggle's.
s/^      if (at_step\[ANCHOR_STEP\]) begin$/      if (at_step[WAITING_STEP]) begin/
