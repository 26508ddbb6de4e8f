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

  // functional inputs
  logic [7:0]  cap_data0;
  logic [7:0]  cap_data1;
  logic [7:0]  cap_data2;
  logic [7:0]  cap_data3;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;

  shift_inputs #(
    .WIDTH(35),
    .PERIOD(40.0),
    .SEED(32'h7a11_0002)
  ) u_inputs (
    .clock(clock),
    .done(done),
    .value({cap_data0, cap_data1, cap_data2, cap_data3, spi_sclk, spi_cs_n, spi_mosi})
  );

  roubaix_tia dut (
    .core_clk(clock),
    .rst_n(1'b1),
    .cap_clk0(1'b0),
    .cap_clk1(1'b0),
    .cap_clk2(1'b0),
    .cap_clk3(1'b0),
    .cap_data0(cap_data0),
    .cap_data1(cap_data1),
    .cap_data2(cap_data2),
    .cap_data3(cap_data3),
    .res_clk(),
    .res_data(),
    .res_valid(),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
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

  // We wait for the edge, since done may power up high in the random initial state.
  initial begin
    @(posedge done);
    u_inputs.verdict("cap_data0 to cap_data3, spi_sclk, spi_cs_n, spi_mosi", u_check.bits, u_check.failures);
    $finish;
  end

endmodule
