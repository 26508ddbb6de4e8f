`timescale 1ns/10ps

module roubaix_tia_scan_tb;

  // scan clock, 25 MHz on the core_clk pad
  logic  clock = 1'b0;

  always #20.0 clock = !clock;

  // Capture clocks stay low, since the clock muxes take the scan clock in test mode. The reset is
  // held off.
  logic [4:0]  scan_in;
  logic [4:0]  scan_out;
  logic        done;

  roubaix_tia dut (
    .core_clk(clock),
    .rst_n(1'b1),
    .cap_clk0(1'b0),
    .cap_clk1(1'b0),
    .cap_clk2(1'b0),
    .cap_clk3(1'b0),
    .cap_data0(8'h00),
    .cap_data1(8'h00),
    .cap_data2(8'h00),
    .cap_data3(8'h00),
    .res_clk(),
    .res_data(),
    .res_valid(),
    .spi_sclk(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_chain_check #(
    .CHAINS(5),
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
