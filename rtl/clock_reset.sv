// Chip reset synchronizer, result clock divider and chip time counter.
module clock_reset
  import tia_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic [31:0]           chip_step,
  output logic                  chip_rst_n,
  output logic                  res_clk,
  output logic [TIME_BITS-1:0]  chip_time
);

  // chip reset
  // The divider leaves reset two edges ahead of the chip reset, so res_clk
  // rises once inside the chip reset and every res_clk register is clocked in
  // reset, whatever state the synchronizer powered up in.
  logic  divider_rst_n;

  reset_sync #(
    .STAGES(4)
  ) u_reset_sync (
    .clk(core_clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(chip_rst_n),
    .early_rst_n_out(divider_rst_n)
  );

  // result clock divider
  // The generated clock is defined on the mux output, not on the divider
  // register, because the tree builder fails on a clock at a register output.
  logic  res_phase;

  always_ff @(posedge core_clk or negedge divider_rst_n) begin
    if (!divider_rst_n) begin
      res_phase <= 1'b0;
    end else begin
      res_phase <= !res_phase;
    end
  end

  clock_mux u_res_clk_mux (
    .clk0(res_phase),
    .clk1(core_clk),
    .select(test_mode),
    .clk(res_clk)
  );

  // chip time
  // We add CHIP_STEP in 1/65536 ps and give out the 40-bit integer part.
  localparam int STEP_FRACTION_BITS = 16;
  localparam int FINE_BITS = TIME_BITS + STEP_FRACTION_BITS;

  logic [FINE_BITS-1:0]  chip_time_fine;

  always_ff @(posedge core_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      chip_time_fine <= '0;
    end else begin
      chip_time_fine <= chip_time_fine + FINE_BITS'(chip_step);
    end
  end

  assign chip_time = chip_time_fine[FINE_BITS-1:STEP_FRACTION_BITS];

endmodule
