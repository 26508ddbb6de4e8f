// Miter of time_normalizer and a changed copy of it, from one start state and a reset.
module time_normalizer_miter
  import tia_pkg::*;
#(
  parameter bit FIRST_MARKER_ADVANCES = 1'b0,
  parameter bit WRITTEN_WORDS = 1'b0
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

  // words as ddr_event_rx writes them
  // With WRITTEN_WORDS set, every word is an edge with its valid bit or carries bit 6 of the
  // event, as the marker code does.
  logic [FIFO_WORD_BITS-1:0]  word;

  always_comb begin
    word = head_word;
    if (WRITTEN_WORDS && !head_word[FIFO_WORD_BITS-1]) begin
      word[FIFO_WORD_BITS-2] = 1'b1;
    end
  end

  time_normalizer u_original (
    .clk(clk),
    .rst_n(rst_n),
    .chip_rst_n(chip_rst_n),
    .advance(advance),
    .head_valid(head_valid),
    .head_word(word),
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
    .head_word(word),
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

  // first marker of each run
  // marker_passed is set when a marker leaves the time stage, and is cleared
  // by the group reset, as run_valid is.
  logic marker_passed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_passed <= 1'b0;
    end else if (advance && original_token_kind == TOKEN_MARKER) begin
      marker_passed <= 1'b1;
    end
  end

  // environment
  // The registers without a reset start free but alike in both copies, since
  // their first values reach token_time and token_polarity directly.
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
      assume (u_original.product_sum == u_mutant.product_sum);
      assume (u_original.product_carry == u_mutant.product_carry);
      assume (u_original.time_polarity == u_mutant.time_polarity);
      assume (u_original.time_value == u_mutant.time_value);
    end

    // In the partition nothing enters the merge queue of a pin before its
    // first marker after a group reset has left the time stage, so the queue
    // cannot be full and advance is high while that marker is there.
    if (FIRST_MARKER_ADVANCES && original_token_kind == TOKEN_MARKER && !marker_passed) begin
      assume (advance);
    end
  end

  // outputs in every cycle
  always_comb begin
    entry_ready_equal: assert (original_entry_ready == mutant_entry_ready);
    marker_waiting_equal: assert (original_marker_waiting == mutant_marker_waiting);
    marker_taken_equal: assert (original_marker_taken == mutant_marker_taken);
    last_edge_valid_equal: assert (original_last_edge_valid == mutant_last_edge_valid);
    last_edge_time_equal: assert (original_last_edge_time == mutant_last_edge_time);
    token_kind_equal: assert (original_token_kind == mutant_token_kind);
    token_polarity_equal: assert (original_token_polarity == mutant_token_polarity);
    token_time_equal: assert (original_token_time == mutant_token_time);
    pin_bound_equal: assert (original_pin_bound == mutant_pin_bound);
    busy_equal: assert (original_busy == mutant_busy);
    period_pending_equal: assert (original_period_pending == mutant_period_pending);
    base_anchor_equal: assert (original_base_anchor == mutant_base_anchor);
    base_count_equal: assert (original_base_count == mutant_base_count);
    base_settled_equal: assert (original_base_settled == mutant_base_settled);
    edge_normalized_equal: assert (original_edge_normalized == mutant_edge_normalized);
  end

endmodule
