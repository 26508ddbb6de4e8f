// Chip reset synchronizer, result clock divider and chip time counter.
module clock_reset
  import tia_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic [15:0]           chip_step,
  output logic                  chip_rst_n,
  output logic                  res_clk,
  output logic [TIME_BITS-1:0]  chip_time
);

  // chip reset
  reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(chip_rst_n)
  );

  // result clock divider
  // The generated clock is defined on the mux output, not on the divider
  // register, because the tree builder fails on a clock at a register output.
  logic  res_phase;

  always_ff @(posedge core_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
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
  always_ff @(posedge core_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      chip_time <= '0;
    end else begin
      chip_time <= chip_time + TIME_BITS'(chip_step);
    end
  end

endmodule
