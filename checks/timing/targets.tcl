# Timing targets of the flat chip, in ns

# slack at the slow and fast corners, both modes
set target_setup_slack 0.0
set target_hold_slack 0.0

# on-chip variation, early and late, on cells and nets
set target_derate 0.05

# clock trees at the slow corner: longest insertion from the clock pad and spread of the sinks'
# arrivals; the first pattern that matches a clock applies
set target_clock_trees {
    core_clk {insertion 6.0 skew 0.8}
    cap_clk* {insertion 6.0 skew 0.5}
}

# core_clk budget of the plan, reported only
set budget_pad_to_partition 4.0
set budget_inside_partition 2.0
