// Chip reset from a power-up state in which no reset sees an edge, on the RTL in Verilator.
`timescale 1ns/1ps

module roubaix_tia_reset_start_tb;

  localparam real CORE_HALF_NS = 3.636;
  localparam real RELEASE_DELAY_NS = 2.9;
  localparam int RESET_CYCLES = 8;
  localparam int RELEASE_EDGE = 4;
  localparam int RELEASE_LIMIT = 16;
  localparam int RISES_IN_RESET = 1;
  localparam int RUN_CYCLES = 64;
  localparam longint CHIP_STEP_RESET = 476625455;

  // chip pins
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  cap_clk = '0;
  wire         res_clk;
  wire  [7:0]  res_data;
  wire         res_valid;
  wire         spi_miso;
  wire  [4:0]  scan_out;

  roubaix_tia dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .cap_clk0(cap_clk[0]),
    .cap_clk1(cap_clk[1]),
    .cap_clk2(cap_clk[2]),
    .cap_clk3(cap_clk[3]),
    .cap_data0(8'h00),
    .cap_data1(8'h00),
    .cap_data2(8'h00),
    .cap_data3(8'h00),
    .res_clk(res_clk),
    .res_data(res_data),
    .res_valid(res_valid),
    .spi_sclk(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(5'h00),
    .scan_out(scan_out)
  );

  always #(CORE_HALF_NS) core_clk = !core_clk;

  // start state
  // The synchronizer's flops start low under a low rst_n, so the chip reset
  // never falls. The result port's registers start away from their reset
  // values, so only a clock edge in reset can bring them there.
  initial begin
    dut.u_clock_reset.u_reset_sync.u_sync.first_stage = 1'b0;
    dut.u_clock_reset.u_reset_sync.u_sync.q = 1'b0;
    dut.u_clock_reset.u_reset_sync.release_stage = 1'b0;
    dut.u_clock_reset.res_phase = 1'b0;
    dut.u_result_port.res_phase = 1'b1;
    dut.u_result_port.phase_seen = 1'b1;
    dut.u_result_port.res_clk_q = 1'b1;
    dut.u_result_port.res_data_q = 8'hA5;
    dut.u_result_port.res_valid_q = 1'b1;
    dut.u_result_port.sending = 1'b1;
    dut.u_result_port.drain_idle = 1'b0;
  end

  // result clock edges between the rst_n rise and the chip reset release
  int  res_clk_rises_in_reset = 0;

  always @(posedge dut.result_clk) begin
    if (rst_n && !dut.chip_rst_n) begin
      res_clk_rises_in_reset++;
    end
  end

  // checks
  int  failures = 0;

  task automatic expect_value(input string name, input logic [15:0] value, input logic [15:0] expected);
    if (value !== expected) begin
      $display("RESET START ERROR %s is %0h at the chip reset release, %0h expected", name, value, expected);
      failures++;
    end
  endtask

  initial begin
    int release_edge;
    int time_errors;

    repeat (RESET_CYCLES) @(posedge core_clk);
    #(RELEASE_DELAY_NS);
    rst_n = 1'b1;

    // release edge
    release_edge = 0;
    while (!dut.chip_rst_n && release_edge < RELEASE_LIMIT) begin
      @(posedge core_clk);
      release_edge++;
      #0.1;
    end
    if (!dut.chip_rst_n) begin
      $display("RESET START ERROR the chip reset is still asserted %0d edges after rst_n rose", RELEASE_LIMIT);
      failures++;
    end else if (release_edge != RELEASE_EDGE) begin
      $display("RESET START ERROR the chip reset ends at edge %0d after rst_n rose, %0d expected", release_edge, RELEASE_EDGE);
      failures++;
    end

    if (res_clk_rises_in_reset != RISES_IN_RESET) begin
      $display("RESET START ERROR res_clk rises %0d times between the rst_n rise and the release, %0d expected", res_clk_rises_in_reset, RISES_IN_RESET);
      failures++;
    end

    // result port at its reset values
    @(negedge core_clk);
    expect_value("res_clk", 16'(res_clk), 16'h0);
    expect_value("res_data", 16'(res_data), 16'h0);
    expect_value("res_valid", 16'(res_valid), 16'h0);
    expect_value("res_phase", 16'(dut.u_result_port.res_phase), 16'h0);
    expect_value("phase_seen", 16'(dut.u_result_port.phase_seen), 16'h0);
    expect_value("res_clk_q", 16'(dut.u_result_port.res_clk_q), 16'h0);
    expect_value("res_data_q", 16'(dut.u_result_port.res_data_q), 16'h0);
    expect_value("res_valid_q", 16'(dut.u_result_port.res_valid_q), 16'h0);
    expect_value("sending", 16'(dut.u_result_port.sending), 16'h0);
    expect_value("first_wait", 16'(dut.u_result_port.first_wait), 16'h0);
    expect_value("drain_idle", 16'(dut.u_result_port.drain_idle), 16'h1);
    expect_value("drain_read", 16'(dut.u_result_port.drain_read), 16'h0);
    expect_value("drain_address", 16'(dut.u_result_port.drain_address), 16'h0);
    expect_value("byte_index", 16'(dut.u_result_port.byte_index), 16'h0);
    expect_value("records_left", 16'(dut.u_result_port.records_left), 16'h0);

    // idle port and chip time after the release
    // Chip time is 0 at the release edge and grows by CHIP_STEP, in 1/65536 ps, at each edge after it.
    time_errors = 0;
    for (longint edges = 0; edges < RUN_CYCLES; edges++) begin
      longint expected_time;
      if (res_valid !== 1'b0 || res_data !== 8'h00) begin
        $display("RESET START ERROR res_valid %0b and res_data %0h while no bank is sent", res_valid, res_data);
        failures++;
      end
      expected_time = (edges * CHIP_STEP_RESET) >> 16;
      if (longint'(dut.chip_time) != expected_time) begin
        if (time_errors == 0) begin
          $display("RESET START ERROR chip time is %0d ps %0d edges after the release, %0d expected", dut.chip_time, edges, expected_time);
        end
        time_errors++;
      end
      @(negedge core_clk);
    end
    if (time_errors > 0) begin
      $display("RESET START ERROR chip time is wrong at %0d of %0d edges", time_errors, RUN_CYCLES);
      failures++;
    end

    $display("RESET START release at edge %0d, res_clk rises in reset %0d, errors %0d", release_edge, res_clk_rises_in_reset, failures);
    if (failures == 0) begin
      $display("RESET START PASS");
    end else begin
      $display("RESET START FAIL");
    end
    $finish;
  end

endmodule
