`timescale 1ns/10ps

module tia_group_scan_tb;

  // scan clock, 25 MHz on both clock ports
  logic  clock = 1'b0;

  always #20.0 clock = !clock;

  // The partition's own clock gate stays closed, so that only its test enable lets the clock
  // through.
  logic  scan_in;
  logic  scan_out;
  logic  done;

  tia_group dut (
    .cap_clk(clock),
    .cap_data(8'h00),
    .core_clk(clock),
    .core_clk_en(1'b0),
    .cfg_rst_n(1'b1),
    .grp_rst_n(1'b1),
    .cap_rst_n(1'b1),
    .ev_valid(),
    .ev_credit(1'b0),
    .ev_time(),
    .ev_pin(),
    .ev_pol(),
    .ev_width(),
    .wm_time(),
    .anchor_time(40'h0),
    .cap_toggle(),
    .drained(),
    .st_overflow(),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(10'h0),
    .cfg_wdata(32'h0),
    .cfg_ack(),
    .cfg_err(),
    .cfg_rdata(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_chain_check #(
    .CHAINS(1),
    .PERIOD(40.0)
  ) u_check (
    .clock(clock),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .done(done)
  );

  initial begin
    wait (done);
    $finish;
  end

endmodule
