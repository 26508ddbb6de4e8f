`timescale 1ns/10ps

module tia_group_four_state_tb;

  localparam realtime CORE_PERIOD = 7.272;
  localparam realtime CAPTURE_PERIOD = 20.0;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;

  // clocks, the capture clock at an arbitrary phase
  logic  core_clk = 1'b0;
  logic  cap_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #3.1;
    forever #(CAPTURE_PERIOD / 2) cap_clk = !cap_clk;
  end

  // partition
  logic                  reset_n = 1'b0;
  logic                  cfg_req = 1'b0;
  logic                  ev_valid;
  logic [39:0]           ev_time;
  logic                  ev_pin;
  logic                  ev_pol;
  logic [1:0]            ev_width;
  logic [39:0]           wm_time;
  logic                  cap_toggle;
  logic                  anchor_taken;
  logic [2:0]            marker_gray;
  logic                  drained;
  logic [1:0]            st_overflow;
  logic                  cfg_ack;
  logic                  cfg_err;
  logic [31:0]           cfg_rdata;
  logic                  scan_out;

  tia_group dut (
    .cap_clk(cap_clk),
    .cap_data(8'h00),
    .core_clk(core_clk),
    .core_clk_en(1'b1),
    .cfg_rst_n(reset_n),
    .grp_rst_n(reset_n),
    .cap_rst_n(reset_n),
    .ev_valid(ev_valid),
    .ev_credit(1'b0),
    .ev_time(ev_time),
    .ev_pin(ev_pin),
    .ev_pol(ev_pol),
    .ev_width(ev_width),
    .wm_time(wm_time),
    .anchor_time(40'h0),
    .anchor_number(3'd0),
    .anchor_taken(anchor_taken),
    .marker_gray(marker_gray),
    .count_snapshot(1'b0),
    .cap_toggle(cap_toggle),
    .drained(drained),
    .st_overflow(st_overflow),
    .cfg_req(cfg_req),
    .cfg_we(1'b0),
    .cfg_addr(10'h000),
    .cfg_wdata(32'h0),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(1'b0),
    .scan_out(scan_out)
  );

  // The three resets come from core_clk registers in the top, so they change just after a rising
  // edge. They are held together for the chip reset's minimum length.
  logic  checking = 1'b0;
  logic  finished = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.5;
    reset_n = 1'b1;
    checking = 1'b1;

    // one register read
    repeat (40) @(posedge core_clk);
    #0.5;
    cfg_req = 1'b1;
    @(posedge core_clk);
    #0.5;
    cfg_req = 1'b0;

    repeat (RUN_CYCLES) @(posedge core_clk);
    finished = 1'b1;
  end

  `include "unknown_monitor.svh"

endmodule
