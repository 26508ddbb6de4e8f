// Reset synchronizer: asynchronous assertion, release at the third clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic synchronized;
  logic release_stage;

  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n_in),
    .d(1'b1),
    .q(synchronized)
  );

  // The release stage drives the reset tree, so the synchronizer flops see a
  // single load each.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_stage <= 1'b0;
    end else begin
      release_stage <= synchronized;
    end
  end

  // scan bypass
  assign rst_n_out = test_mode ? rst_n_in : release_stage;

endmodule
