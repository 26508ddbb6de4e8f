# The result clock divider leaves reset with the chip reset, as before the early output, so res_clk
# stays low through the chip reset and the res_clk registers keep their start values.
array set change {
    file rtl/reset_sync.sv
    pattern {(assign early_rst_n_out = test_mode \? rst_n_in : )synchronized;}
    replacement {\1release_stage;}
}
