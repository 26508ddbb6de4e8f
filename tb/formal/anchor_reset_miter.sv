// Miter of time_normalizer and a changed copy of it whose anchor_fixed starts free and
// keeps its value through every reset. The partition reads token_time only with an edge
// and base_anchor only while the pin shows its base settled, so those two are compared
// only then; every other output is compared in every cycle.
module anchor_reset_miter
  import tia_pkg::*;
#(
  parameter bit EVERY_CYCLE = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       chip_rst_n,
  input  logic                       advance,
  input  logic                       head_valid,
  input  logic [FIFO_WORD_BITS-1:0]  head_word,
  input  logic                       fifo_idle,
  input  logic [COUNT_BITS-1:0]      published_count,
  input  logic [FIXED_BITS-1:0]      period,
  input  logic [FIXED_BITS-1:0]      restart_period,
  input  logic                       period_change,
  input  logic [COUNT_BITS-1:0]      switch_count,
  input  logic [FIXED_BITS-1:0]      bin,
  input  logic [TIME_BITS-1:0]       anchor,
  input  logic                       marker_release,
  input  logic [TIME_BITS-1:0]       restart_anchor
);

  // outputs of both copies
  logic                  original_entry_ready;
  logic                  original_marker_waiting;
  logic                  original_marker_taken;
  logic                  original_last_edge_valid;
  logic [TIME_BITS-1:0]  original_last_edge_time;
  logic [1:0]            original_token_kind;
  logic                  original_token_polarity;
  logic [TIME_BITS-1:0]  original_token_time;
  logic [TIME_BITS-1:0]  original_pin_bound;
  logic                  original_busy;
  logic                  original_period_pending;
  logic [COUNT_BITS-1:0] original_base_anchor;
  logic [COUNT_BITS-1:0] original_base_count;
  logic                  original_base_settled;
  logic                  original_edge_normalized;

  logic                  mutant_entry_ready;
  logic                  mutant_marker_waiting;
  logic                  mutant_marker_taken;
  logic                  mutant_last_edge_valid;
  logic [TIME_BITS-1:0]  mutant_last_edge_time;
  logic [1:0]            mutant_token_kind;
  logic                  mutant_token_polarity;
  logic [TIME_BITS-1:0]  mutant_token_time;
  logic [TIME_BITS-1:0]  mutant_pin_bound;
  logic                  mutant_busy;
  logic                  mutant_period_pending;
  logic [COUNT_BITS-1:0] mutant_base_anchor;
  logic [COUNT_BITS-1:0] mutant_base_count;
  logic                  mutant_base_settled;
  logic                  mutant_edge_normalized;

  time_normalizer u_original (
    .clk(clk),
    .rst_n(rst_n),
    .chip_rst_n(chip_rst_n),
    .advance(advance),
    .head_valid(head_valid),
    .head_word(head_word),
    .fifo_idle(fifo_idle),
    .published_count(published_count),
    .period(period),
    .restart_period(restart_period),
    .period_change(period_change),
    .switch_count(switch_count),
    .bin(bin),
    .anchor(anchor),
    .marker_release(marker_release),
    .restart_anchor(restart_anchor),
    .entry_ready(original_entry_ready),
    .marker_waiting(original_marker_waiting),
    .marker_taken(original_marker_taken),
    .last_edge_valid(original_last_edge_valid),
    .last_edge_time(original_last_edge_time),
    .token_kind(original_token_kind),
    .token_polarity(original_token_polarity),
    .token_time(original_token_time),
    .pin_bound(original_pin_bound),
    .busy(original_busy),
    .period_pending(original_period_pending),
    .base_anchor(original_base_anchor),
    .base_count(original_base_count),
    .base_settled(original_base_settled),
    .edge_normalized(original_edge_normalized)
  );

  time_normalizer_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .chip_rst_n(chip_rst_n),
    .advance(advance),
    .head_valid(head_valid),
    .head_word(head_word),
    .fifo_idle(fifo_idle),
    .published_count(published_count),
    .period(period),
    .restart_period(restart_period),
    .period_change(period_change),
    .switch_count(switch_count),
    .bin(bin),
    .anchor(anchor),
    .marker_release(marker_release),
    .restart_anchor(restart_anchor),
    .entry_ready(mutant_entry_ready),
    .marker_waiting(mutant_marker_waiting),
    .marker_taken(mutant_marker_taken),
    .last_edge_valid(mutant_last_edge_valid),
    .last_edge_time(mutant_last_edge_time),
    .token_kind(mutant_token_kind),
    .token_polarity(mutant_token_polarity),
    .token_time(mutant_token_time),
    .pin_bound(mutant_pin_bound),
    .busy(mutant_busy),
    .period_pending(mutant_period_pending),
    .base_anchor(mutant_base_anchor),
    .base_count(mutant_base_count),
    .base_settled(mutant_base_settled),
    .edge_normalized(mutant_edge_normalized)
  );

  // reset at the start
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // environment
  // The registers without a reset outside the anchor's path start free but
  // alike in both copies, as in one chip. Those on it (anchor_fixed of the
  // changed copy, the product stage and time_value) start free in each copy,
  // and every later group reset leaves the changed copy's anchor_fixed as it
  // was.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (!chip_rst_n);
      assume (u_original.count_polarity == u_mutant.count_polarity);
      assume (u_original.count_fine == u_mutant.count_fine);
      assume (u_original.count_value == u_mutant.count_value);
      assume (u_original.difference_polarity == u_mutant.difference_polarity);
      assume (u_original.difference_fine == u_mutant.difference_fine);
      assume (u_original.difference_value == u_mutant.difference_value);
      assume (u_original.product_polarity == u_mutant.product_polarity);
      assume (u_original.time_polarity == u_mutant.time_polarity);
    end
  end

  // stages timed from the loaded anchor
  // anchor_loaded is set once the first marker since the reset has loaded
  // anchor_fixed, and each stage's flag tells whether the token in it was
  // timed after that. These flags only state the invariant that the engine
  // must prove as well, so that it need not find it.
  logic  anchor_loaded;
  logic  product_clean;
  logic  time_clean;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor_loaded <= 1'b0;
      product_clean <= 1'b0;
      time_clean <= 1'b0;
    end else if (advance) begin
      if (u_original.difference_kind == TOKEN_MARKER) begin
        anchor_loaded <= 1'b1;
      end
      product_clean <= anchor_loaded;
      time_clean <= (u_original.product_kind == TOKEN_MARKER) ? anchor_loaded : product_clean;
    end
  end

  // The engine proves these with the outputs as one property, since a
  // property proven on its own cannot lean on the others.
  logic [9:0]  lemma_held;

  assign lemma_held[0] = !anchor_loaded | (u_original.anchor_fixed == u_mutant.anchor_fixed);
  assign lemma_held[1] = !product_clean | (u_original.product_sum == u_mutant.product_sum);
  assign lemma_held[2] = !product_clean | (u_original.product_carry == u_mutant.product_carry);
  assign lemma_held[3] = !time_clean | (u_original.time_value == u_mutant.time_value);
  assign lemma_held[4] = !u_original.run_valid | (u_original.latest == u_mutant.latest);
  assign lemma_held[5] = !u_original.run_valid | anchor_loaded;
  assign lemma_held[6] = (u_original.difference_kind != TOKEN_EDGE) | anchor_loaded;
  assign lemma_held[7] = (u_original.product_kind != TOKEN_EDGE) | product_clean;
  assign lemma_held[8] = !(u_original.product_rebase & anchor_loaded) | product_clean;
  assign lemma_held[9] = !((u_original.time_kind == TOKEN_EDGE) | (u_original.time_kind == TOKEN_MARKER)) | time_clean;

  // where the partition reads them
  // pulse_width_checker and group_merge take token_time only on a push, an
  // edge that advances, and group_regs copies base_anchor only while both
  // pins show base_settled. A marker's time is compared as well.
  logic  token_read;
  logic  base_read;

  assign token_read = EVERY_CYCLE
                    | (original_token_kind == TOKEN_EDGE)
                    | (original_token_kind == TOKEN_MARKER);
  assign base_read = EVERY_CYCLE | original_base_settled;

  // outputs
  logic [14:0]  output_held;

  assign output_held[0] = original_entry_ready == mutant_entry_ready;
  assign output_held[1] = original_marker_waiting == mutant_marker_waiting;
  assign output_held[2] = original_marker_taken == mutant_marker_taken;
  assign output_held[3] = original_last_edge_valid == mutant_last_edge_valid;
  assign output_held[4] = original_last_edge_time == mutant_last_edge_time;
  assign output_held[5] = original_token_kind == mutant_token_kind;
  assign output_held[6] = original_token_polarity == mutant_token_polarity;
  assign output_held[7] = original_pin_bound == mutant_pin_bound;
  assign output_held[8] = original_busy == mutant_busy;
  assign output_held[9] = original_period_pending == mutant_period_pending;
  assign output_held[10] = original_base_count == mutant_base_count;
  assign output_held[11] = original_base_settled == mutant_base_settled;
  assign output_held[12] = original_edge_normalized == mutant_edge_normalized;
  assign output_held[13] = !token_read | (original_token_time == mutant_token_time);
  assign output_held[14] = !base_read | (original_base_anchor == mutant_base_anchor);

  always_comb begin
    outputs_equal: assert (&{output_held, lemma_held});
  end

endmodule
