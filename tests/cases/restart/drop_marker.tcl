# The capture side no longer arms its restart marker at a capture reset, so a restarted group
# keeps the anchor and marker cycle of its first start.
array set change {
    file rtl/ddr_event_rx.sv
    pattern {(if \(!capture_rst_n\) begin\s+marker_pending\[pin\] <= )1'b1;}
    replacement {\11'b0;}
}
