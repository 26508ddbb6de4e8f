// Reset synchronizer with asynchronous assertion. The output is released at
// the third clock edge, or at the fourth with STAGES = 4 (3 and 4 are the only
// depths). The early output is released at the second edge, for logic that
// must be clocked while the main output is still asserted.
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic early_rst_n_out
);

  logic synchronized;
  logic delayed;
  logic release_stage;

  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n_in),
    .d(1'b1),
    .q(synchronized)
  );

  // delay stage
  if (STAGES == 4) begin : delay
    logic delay_stage;

    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        delay_stage <= 1'b0;
      end else begin
        delay_stage <= synchronized;
      end
    end

    assign delayed = delay_stage;
  end else begin : no_delay
    assign delayed = synchronized;
  end

  // The release stage drives the reset tree, so the flops ahead of it see
  // light loads.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_stage <= 1'b0;
    end else begin
      release_stage <= delayed;
    end
  end

  // scan bypass
  assign rst_n_out = test_mode ? rst_n_in : release_stage;
  assign early_rst_n_out = test_mode ? rst_n_in : synchronized;

endmodule
