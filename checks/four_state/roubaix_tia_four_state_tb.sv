`timescale 1ns/10ps

module roubaix_tia_four_state_tb;

  localparam realtime CORE_PERIOD = 7.272;
  localparam realtime CAPTURE_PERIOD = 20.0;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;

  // clocks, each capture clock at its own phase
  logic        core_clk = 1'b0;
  logic [3:0]  cap_clk = 4'h0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  for (genvar g = 0; g < 4; g++) begin : capture_clock
    initial begin
      #(1.3 + 4.7 * g);
      forever #(CAPTURE_PERIOD / 2) cap_clk[g] = !cap_clk[g];
    end
  end

  // chip
  logic        rst_n = 1'b0;
  logic        res_clk;
  logic [7:0]  res_data;
  logic        res_valid;
  logic        spi_miso;
  logic [4:0]  scan_out;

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

  // The reset pad is asynchronous, so it is released between clock edges.
  logic  checking = 1'b0;
  logic  finished = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #2.9;
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    finished = 1'b1;
  end

  `include "unknown_monitor.svh"

endmodule
