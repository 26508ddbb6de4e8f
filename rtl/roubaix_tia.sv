// roubaix-tia chip top: pad ring, four channel-group partitions and the top's logic.
module roubaix_tia
  import tia_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        cap_clk0,
  input  logic        cap_clk1,
  input  logic        cap_clk2,
  input  logic        cap_clk3,
  input  logic [7:0]  cap_data0,
  input  logic [7:0]  cap_data1,
  input  logic [7:0]  cap_data2,
  input  logic [7:0]  cap_data3,
  output logic        res_clk,
  output logic [7:0]  res_data,
  output logic        res_valid,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  // supply pads, one of each kind per side
  pad_vdd u_pad_top_vdd ();
  pad_vss u_pad_top_vss ();
  pad_iovdd u_pad_top_iovdd ();
  pad_iovss u_pad_top_iovss ();
  pad_vdd u_pad_bottom_vdd ();
  pad_vss u_pad_bottom_vss ();
  pad_iovdd u_pad_bottom_iovdd ();
  pad_iovss u_pad_bottom_iovss ();
  pad_vdd u_pad_left_vdd ();
  pad_vss u_pad_left_vss ();
  pad_iovdd u_pad_left_iovdd ();
  pad_iovss u_pad_left_iovss ();
  pad_vdd u_pad_right_vdd ();
  pad_vss u_pad_right_vss ();
  pad_iovdd u_pad_right_iovdd ();
  pad_iovss u_pad_right_iovss ();

  // clock, reset and test pads
  logic  core_clk_in;
  logic  rst_n_in;
  logic  test_mode_in;
  logic  scan_en_in;

  pad_in u_pad_core_clk (.pad(core_clk), .p2c(core_clk_in));
  pad_in u_pad_rst_n (.pad(rst_n), .p2c(rst_n_in));
  pad_in u_pad_test_mode (.pad(test_mode), .p2c(test_mode_in));
  pad_in u_pad_scan_en (.pad(scan_en), .p2c(scan_en_in));

  // capture pads
  logic [GROUPS-1:0]                  cap_clk_in;
  logic [GROUPS-1:0][EVENT_BITS-1:0]  cap_data_in;

  pad_in u_pad_cap_clk0 (.pad(cap_clk0), .p2c(cap_clk_in[0]));
  pad_in u_pad_cap_clk1 (.pad(cap_clk1), .p2c(cap_clk_in[1]));
  pad_in u_pad_cap_clk2 (.pad(cap_clk2), .p2c(cap_clk_in[2]));
  pad_in u_pad_cap_clk3 (.pad(cap_clk3), .p2c(cap_clk_in[3]));

  for (genvar i = 0; i < EVENT_BITS; i++) begin : pad_cap_data
    pad_in u_pad_cap_data0 (.pad(cap_data0[i]), .p2c(cap_data_in[0][i]));
    pad_in u_pad_cap_data1 (.pad(cap_data1[i]), .p2c(cap_data_in[1][i]));
    pad_in u_pad_cap_data2 (.pad(cap_data2[i]), .p2c(cap_data_in[2][i]));
    pad_in u_pad_cap_data3 (.pad(cap_data3[i]), .p2c(cap_data_in[3][i]));
  end

  // SPI pads
  logic  spi_sclk_in;
  logic  spi_cs_n_in;
  logic  spi_mosi_in;
  logic  spi_miso_out;

  pad_in u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_in));
  pad_in u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_in));
  pad_in u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_in));
  pad_out u_pad_spi_miso (.c2p(spi_miso_out), .pad(spi_miso));

  // result pads
  // The result port drives the 5 pF board load with the strong pads, which
  // keeps its slews and their spread between clock and data small.
  logic        res_clk_out;
  logic [7:0]  res_data_out;
  logic        res_valid_out;

  pad_out #(.DRIVE_MA(30)) u_pad_res_clk (.c2p(res_clk_out), .pad(res_clk));
  pad_out #(.DRIVE_MA(30)) u_pad_res_valid (.c2p(res_valid_out), .pad(res_valid));

  for (genvar i = 0; i < 8; i++) begin : pad_res_data
    pad_out #(.DRIVE_MA(30)) u_pad_res_data (.c2p(res_data_out[i]), .pad(res_data[i]));
  end

  // scan pads
  // Chain 4 belongs to the top and is stitched after synthesis, so its input
  // is unread and its output low until then.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]  scan_in_in;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]  scan_out_out;

  for (genvar i = 0; i < 5; i++) begin : pad_scan
    pad_in u_pad_scan_in (.pad(scan_in[i]), .p2c(scan_in_in[i]));
    pad_out u_pad_scan_out (.c2p(scan_out_out[i]), .pad(scan_out[i]));
  end

  assign scan_out_out[4] = 1'b0;

  // clocks, reset and chip time
  logic                  chip_rst_n;
  logic                  result_clk;
  logic [TIME_BITS-1:0]  chip_time;
  logic [31:0]           chip_step;

  clock_reset u_clock_reset (
    .core_clk(core_clk_in),
    .rst_n(rst_n_in),
    .test_mode(test_mode_in),
    .chip_step(chip_step),
    .chip_rst_n(chip_rst_n),
    .res_clk(result_clk),
    .chip_time(chip_time)
  );

  // capture clocks, replaced by the scan clock in test mode
  logic [GROUPS-1:0]  group_cap_clk;

  for (genvar g = 0; g < GROUPS; g++) begin : capture_clock
    clock_mux u_cap_clk_mux (
      .clk0(cap_clk_in[g]),
      .clk1(core_clk_in),
      .select(test_mode_in),
      .clk(group_cap_clk[g])
    );
  end

  // partition signals
  logic [GROUPS-1:0]                  core_clk_en;
  logic [GROUPS-1:0]                  grp_rst_n;
  logic [GROUPS-1:0]                  cap_rst_n;
  logic [GROUPS-1:0]                  ev_valid;
  logic [GROUPS-1:0]                  ev_credit;
  logic [GROUPS-1:0][TIME_BITS-1:0]   ev_time;
  logic [GROUPS-1:0]                  ev_pin;
  logic [GROUPS-1:0]                  ev_pol;
  logic [GROUPS-1:0][1:0]             ev_width;
  logic [GROUPS-1:0][TIME_BITS-1:0]   wm_time;
  logic [GROUPS-1:0][TIME_BITS-1:0]   anchor_time;
  logic [GROUPS-1:0][2:0]             anchor_number;
  logic                               count_snapshot;
  logic [GROUPS-1:0]                  anchor_taken;
  logic [GROUPS-1:0]                  cap_toggle;
  logic [GROUPS-1:0][2:0]             marker_gray;
  logic [GROUPS-1:0]                  drained;
  logic [GROUPS-1:0]                  cfg_req;
  logic                               cfg_we;
  logic [9:0]                         cfg_addr;
  logic [31:0]                        cfg_wdata;
  logic [GROUPS-1:0]                  cfg_ack;
  logic [GROUPS-1:0]                  cfg_err;
  logic [GROUPS-1:0][31:0]            cfg_rdata;

  // partitions
  // A group's overflow flags are read through its own STATUS register, so
  // the top leaves st_overflow open.
  /* verilator lint_off PINCONNECTEMPTY */
  tia_group u_group0 (
    .cap_clk(group_cap_clk[0]),
    .cap_data(cap_data_in[0]),
    .core_clk(core_clk_in),
    .core_clk_en(core_clk_en[0]),
    .cfg_rst_n(chip_rst_n),
    .grp_rst_n(grp_rst_n[0]),
    .cap_rst_n(cap_rst_n[0]),
    .ev_valid(ev_valid[0]),
    .ev_credit(ev_credit[0]),
    .ev_time(ev_time[0]),
    .ev_pin(ev_pin[0]),
    .ev_pol(ev_pol[0]),
    .ev_width(ev_width[0]),
    .wm_time(wm_time[0]),
    .anchor_time(anchor_time[0]),
    .anchor_number(anchor_number[0]),
    .count_snapshot(count_snapshot),
    .anchor_taken(anchor_taken[0]),
    .cap_toggle(cap_toggle[0]),
    .marker_gray(marker_gray[0]),
    .drained(drained[0]),
    .st_overflow(),
    .cfg_req(cfg_req[0]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[0]),
    .cfg_err(cfg_err[0]),
    .cfg_rdata(cfg_rdata[0]),
    .test_mode(test_mode_in),
    .scan_en(scan_en_in),
    .scan_in(scan_in_in[0]),
    .scan_out(scan_out_out[0])
  );

  tia_group u_group1 (
    .cap_clk(group_cap_clk[1]),
    .cap_data(cap_data_in[1]),
    .core_clk(core_clk_in),
    .core_clk_en(core_clk_en[1]),
    .cfg_rst_n(chip_rst_n),
    .grp_rst_n(grp_rst_n[1]),
    .cap_rst_n(cap_rst_n[1]),
    .ev_valid(ev_valid[1]),
    .ev_credit(ev_credit[1]),
    .ev_time(ev_time[1]),
    .ev_pin(ev_pin[1]),
    .ev_pol(ev_pol[1]),
    .ev_width(ev_width[1]),
    .wm_time(wm_time[1]),
    .anchor_time(anchor_time[1]),
    .anchor_number(anchor_number[1]),
    .count_snapshot(count_snapshot),
    .anchor_taken(anchor_taken[1]),
    .cap_toggle(cap_toggle[1]),
    .marker_gray(marker_gray[1]),
    .drained(drained[1]),
    .st_overflow(),
    .cfg_req(cfg_req[1]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[1]),
    .cfg_err(cfg_err[1]),
    .cfg_rdata(cfg_rdata[1]),
    .test_mode(test_mode_in),
    .scan_en(scan_en_in),
    .scan_in(scan_in_in[1]),
    .scan_out(scan_out_out[1])
  );

  tia_group u_group2 (
    .cap_clk(group_cap_clk[2]),
    .cap_data(cap_data_in[2]),
    .core_clk(core_clk_in),
    .core_clk_en(core_clk_en[2]),
    .cfg_rst_n(chip_rst_n),
    .grp_rst_n(grp_rst_n[2]),
    .cap_rst_n(cap_rst_n[2]),
    .ev_valid(ev_valid[2]),
    .ev_credit(ev_credit[2]),
    .ev_time(ev_time[2]),
    .ev_pin(ev_pin[2]),
    .ev_pol(ev_pol[2]),
    .ev_width(ev_width[2]),
    .wm_time(wm_time[2]),
    .anchor_time(anchor_time[2]),
    .anchor_number(anchor_number[2]),
    .count_snapshot(count_snapshot),
    .anchor_taken(anchor_taken[2]),
    .cap_toggle(cap_toggle[2]),
    .marker_gray(marker_gray[2]),
    .drained(drained[2]),
    .st_overflow(),
    .cfg_req(cfg_req[2]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[2]),
    .cfg_err(cfg_err[2]),
    .cfg_rdata(cfg_rdata[2]),
    .test_mode(test_mode_in),
    .scan_en(scan_en_in),
    .scan_in(scan_in_in[2]),
    .scan_out(scan_out_out[2])
  );

  tia_group u_group3 (
    .cap_clk(group_cap_clk[3]),
    .cap_data(cap_data_in[3]),
    .core_clk(core_clk_in),
    .core_clk_en(core_clk_en[3]),
    .cfg_rst_n(chip_rst_n),
    .grp_rst_n(grp_rst_n[3]),
    .cap_rst_n(cap_rst_n[3]),
    .ev_valid(ev_valid[3]),
    .ev_credit(ev_credit[3]),
    .ev_time(ev_time[3]),
    .ev_pin(ev_pin[3]),
    .ev_pol(ev_pol[3]),
    .ev_width(ev_width[3]),
    .wm_time(wm_time[3]),
    .anchor_time(anchor_time[3]),
    .anchor_number(anchor_number[3]),
    .count_snapshot(count_snapshot),
    .anchor_taken(anchor_taken[3]),
    .cap_toggle(cap_toggle[3]),
    .marker_gray(marker_gray[3]),
    .drained(drained[3]),
    .st_overflow(),
    .cfg_req(cfg_req[3]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[3]),
    .cfg_err(cfg_err[3]),
    .cfg_rdata(cfg_rdata[3]),
    .test_mode(test_mode_in),
    .scan_en(scan_en_in),
    .scan_in(scan_in_in[3]),
    .scan_out(scan_out_out[3])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // register control
  logic [GROUPS-1:0]            group_enable;
  logic [GROUPS-1:0][31:0]      offset;
  logic [GROUPS-1:0]            running;
  logic [GROUPS-1:0]            wm_include;
  logic [GROUPS-1:0]            drained_seen;
  logic [GROUPS-1:0][7:0]       restart_count;
  logic [GROUPS-1:0][TIME_BITS-1:0]  proposal_time;
  logic [GROUPS-1:0]            anchor_overrun;

  // merge control
  logic [GROUPS-1:0]                  bound_cap;
  logic [GROUPS-1:0]                  cap_only;
  logic [GROUPS-1:0][TIME_BITS-1:0]   cap_time;
  logic [GROUPS-1:0]                  flush;
  logic [GROUPS-1:0]                  queue_empty;
  logic [GROUPS-1:0]                  bound_valid;
  logic [GROUPS-1:0][TIME_BITS-1:0]   bound_time;
  logic                               last_valid;
  logic [TIME_BITS-1:0]               last_time;

  // group sequencers
  for (genvar g = 0; g < GROUPS; g++) begin : group_control
    group_sequencer u_sequencer (
      .clk(core_clk_in),
      .rst_n(chip_rst_n),
      .test_mode(test_mode_in),
      .cap_toggle(cap_toggle[g]),
      .drained(drained[g]),
      .marker_gray(marker_gray[g]),
      .anchor_taken(anchor_taken[g]),
      .group_enable(group_enable[g]),
      .offset(offset[g]),
      .chip_time(chip_time),
      .queue_empty(queue_empty[g]),
      .last_valid(last_valid),
      .last_time(last_time),
      .bound_valid(bound_valid[g]),
      .bound_time(bound_time[g]),
      .cap_rst_n(cap_rst_n[g]),
      .grp_rst_n(grp_rst_n[g]),
      .core_clk_en(core_clk_en[g]),
      .anchor_time(anchor_time[g]),
      .anchor_number(anchor_number[g]),
      .wm_include(wm_include[g]),
      .bound_cap(bound_cap[g]),
      .cap_only(cap_only[g]),
      .cap_time(cap_time[g]),
      .flush(flush[g]),
      .running(running[g]),
      .drained_seen(drained_seen[g]),
      .restart_count(restart_count[g]),
      .proposal_time(proposal_time[g]),
      .anchor_overrun(anchor_overrun[g])
    );
  end

  // merge
  logic                  rel_valid;
  logic [TIME_BITS-1:0]  rel_time;
  logic [2:0]            rel_pin;
  logic                  rel_pol;
  logic [1:0]            rel_width;

  merge4 u_merge4 (
    .clk(core_clk_in),
    .rst_n(chip_rst_n),
    .ev_valid(ev_valid),
    .ev_time(ev_time),
    .ev_pin(ev_pin),
    .ev_pol(ev_pol),
    .ev_width(ev_width),
    .wm_time(wm_time),
    .ev_credit(ev_credit),
    .wm_include(wm_include),
    .bound_cap(bound_cap),
    .cap_only(cap_only),
    .cap_time(cap_time),
    .flush(flush),
    .queue_empty(queue_empty),
    .bound_valid(bound_valid),
    .bound_time(bound_time),
    .rel_valid(rel_valid),
    .rel_time(rel_time),
    .rel_pin(rel_pin),
    .rel_pol(rel_pol),
    .rel_width(rel_width),
    .chip_time(chip_time),
    .last_valid(last_valid),
    .last_time(last_time)
  );

  // window array
  logic                           reg_write;
  logic [9:0]                     reg_addr;
  logic [31:0]                    reg_wdata;
  logic [31:0]                    reg_rdata;
  logic                           chk_valid;
  logic [TIME_BITS-1:0]           chk_time;
  logic [2:0]                     chk_pin;
  logic                           chk_pol;
  logic [1:0]                     chk_width;
  logic [PINS*WINDOW_LIMIT-1:0]   chk_masks;

  window_array u_window_array (
    .clk(core_clk_in),
    .rst_n(chip_rst_n),
    .rel_valid(rel_valid),
    .rel_time(rel_time),
    .rel_pin(rel_pin),
    .rel_pol(rel_pol),
    .rel_width(rel_width),
    .chip_time(chip_time),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .chk_valid(chk_valid),
    .chk_time(chk_time),
    .chk_pin(chk_pin),
    .chk_pol(chk_pol),
    .chk_width(chk_width),
    .chk_masks(chk_masks)
  );

  // records
  logic                     trace_enable;
  logic                     width_enable;
  logic                     window_enable;
  logic                     drain_idle;
  logic                     drain_read;
  logic [7:0]               drain_address;
  logic                     drain_start;
  logic [8:0]               drain_count;
  logic [RECORD_BITS-1:0]   drain_data;
  logic [31:0]              record_count;
  logic [31:0]              drop_queue;
  logic [31:0]              drop_bank;

  record_writer u_record_writer (
    .clk(core_clk_in),
    .rst_n(chip_rst_n),
    .chk_valid(chk_valid),
    .chk_time(chk_time),
    .chk_pin(chk_pin),
    .chk_pol(chk_pol),
    .chk_width(chk_width),
    .chk_masks(chk_masks),
    .trace_enable(trace_enable),
    .width_enable(width_enable),
    .window_enable(window_enable),
    .drain_idle(drain_idle),
    .drain_read(drain_read),
    .drain_address(drain_address),
    .drain_start(drain_start),
    .drain_count(drain_count),
    .drain_data(drain_data),
    .record_count(record_count),
    .drop_queue(drop_queue),
    .drop_bank(drop_bank)
  );

  // result port
  result_port u_result_port (
    .core_clk(core_clk_in),
    .res_clk(result_clk),
    .rst_n(chip_rst_n),
    .drain_start(drain_start),
    .drain_count(drain_count),
    .drain_data(drain_data),
    .drain_idle(drain_idle),
    .drain_read(drain_read),
    .drain_address(drain_address),
    .res_data_q(res_data_out),
    .res_valid_q(res_valid_out),
    .res_clk_q(res_clk_out)
  );

  // SPI and registers
  logic         bus_req;
  logic         bus_we;
  logic [12:0]  bus_addr;
  logic [31:0]  bus_wdata;
  logic         bus_ack;
  logic         bus_err;
  logic [31:0]  bus_rdata;

  spi_slave u_spi_slave (
    .clk(core_clk_in),
    .rst_n(chip_rst_n),
    .pin_rst_n(rst_n_in),
    .spi_sclk(spi_sclk_in),
    .spi_cs_n(spi_cs_n_in),
    .spi_mosi(spi_mosi_in),
    .spi_miso(spi_miso_out),
    .bus_req(bus_req),
    .bus_we(bus_we),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack),
    .bus_err(bus_err),
    .bus_rdata(bus_rdata)
  );

  top_regs u_top_regs (
    .clk(core_clk_in),
    .rst_n(chip_rst_n),
    .bus_req(bus_req),
    .bus_we(bus_we),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack),
    .bus_err(bus_err),
    .bus_rdata(bus_rdata),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .group_enable(group_enable),
    .trace_enable(trace_enable),
    .width_enable(width_enable),
    .window_enable(window_enable),
    .chip_step(chip_step),
    .offset(offset),
    .count_snapshot(count_snapshot),
    .chip_time(chip_time),
    .rel_valid(rel_valid),
    .running(running),
    .merged(wm_include),
    .clock_enabled(core_clk_en),
    .drained(drained_seen),
    .anchor_overrun(anchor_overrun),
    .anchor_time(proposal_time),
    .restart_count(restart_count),
    .record_count(record_count),
    .drop_queue(drop_queue),
    .drop_bank(drop_bank)
  );

endmodule
