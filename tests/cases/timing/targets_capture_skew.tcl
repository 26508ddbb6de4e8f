# Bad input for clock_tree.tcl: the timing targets with the capture clocks' skew tightened to
# 0.05 ns, which the partition's capture tree (about 0.11 ns) must fail.
source checks/timing/targets.tcl

set target_clock_trees {
    core_clk {insertion 6.0 skew 0.8}
    cap_clk* {insertion 6.0 skew 0.05}
}
