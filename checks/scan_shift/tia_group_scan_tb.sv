`timescale 1ns/10ps

module tia_group_scan_tb;

  // scan clock, 25 MHz on both clock ports
  logic  clock = 1'b0;

  always #20.0 clock = !clock;

  logic  scan_in;
  logic  scan_out;
  logic  done;

  // functional inputs
  // The clock gate enable is random too, since its test enable must hold the gate open whatever the
  // core side asks for. Resets stay off.
  logic         core_clk_en;
  logic [7:0]   cap_data;
  logic         ev_credit;
  logic [39:0]  anchor_time;
  logic [2:0]   anchor_number;
  logic         count_snapshot;
  logic         cfg_req;
  logic         cfg_we;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_wdata;

  shift_inputs #(
    .WIDTH(98),
    .PERIOD(40.0),
    .SEED(32'h7a11_0001)
  ) u_inputs (
    .clock(clock),
    .done(done),
    .value({core_clk_en, cap_data, ev_credit, anchor_time, anchor_number, count_snapshot, cfg_req, cfg_we, cfg_addr, cfg_wdata})
  );

  tia_group dut (
    .cap_clk(clock),
    .cap_data(cap_data),
    .core_clk(clock),
    .core_clk_en(core_clk_en),
    .cfg_rst_n(1'b1),
    .grp_rst_n(1'b1),
    .cap_rst_n(1'b1),
    .ev_valid(),
    .ev_credit(ev_credit),
    .ev_time(),
    .ev_pin(),
    .ev_pol(),
    .ev_width(),
    .wm_time(),
    .anchor_time(anchor_time),
    .anchor_number(anchor_number),
    .anchor_taken(),
    .marker_gray(),
    .count_snapshot(count_snapshot),
    .cap_toggle(),
    .drained(),
    .st_overflow(),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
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

  // We wait for the edge, since done may power up high in the random initial state.
  initial begin
    @(posedge done);
    u_inputs.verdict("core_clk_en, cap_data, ev_credit, anchor_time, anchor_number, count_snapshot, cfg_req, cfg_we, cfg_addr, cfg_wdata",
                     u_check.bits, u_check.failures);
    $finish;
  end

endmodule
