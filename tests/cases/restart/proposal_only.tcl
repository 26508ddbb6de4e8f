# The partition takes the top's anchor proposal alone, as before the restart anchor rule, so a
# group whose time ran ahead of chip time restarts below its own pending edges.
array set change {
    file rtl/restart_anchor.sv
    pattern {assign use_floor = [^;]+;}
    replacement {assign use_floor = 1'b0;}
}
