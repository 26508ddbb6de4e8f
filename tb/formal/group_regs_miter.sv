// Miter of group_regs and a changed copy of it, from a chip reset at the start.
module group_regs_miter
  import tia_pkg::*;
#(
  parameter bit REQUEST_LOW_IN_RESET = 1'b0
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,
  input  logic                             core_clk_en,
  input  logic [TIME_BITS-1:0]             anchor_time,
  input  logic                             core_rst_n,
  input  logic [COUNT_BITS-1:0]            published_count,
  input  logic                             count_snapshot,
  input  logic [1:0]                       marker_release,
  input  logic [1:0]                       period_pending,
  input  logic [1:0][COUNT_BITS-1:0]       base_anchor,
  input  logic [1:0][COUNT_BITS-1:0]       base_count,
  input  logic [1:0]                       base_settled,
  input  logic                             cfg_req,
  input  logic                             cfg_we,
  input  logic [9:0]                       cfg_addr,
  input  logic [31:0]                      cfg_wdata,
  input  logic [1:0]                       overflow_toggle,
  input  logic [1:0]                       edge_normalized,
  input  logic [1:0][RING_INDEX_BITS-1:0]  ring_index,
  input  logic [1:0][RING_ENTRY_BITS-1:0]  ring_read_data,
  input  logic [1:0]                       fifo_idle,
  input  logic [1:0]                       pipeline_busy,
  input  logic [1:0]                       history_busy,
  input  logic                             merge_busy
);

  // outputs of both copies
  logic                        original_clock_enable;
  logic                        original_gate_open;
  logic [TIME_BITS-1:0]        original_anchor;
  logic                        original_cfg_ack;
  logic                        original_cfg_err;
  logic [31:0]                 original_cfg_rdata;
  logic [FIXED_BITS-1:0]       original_period;
  logic [FIXED_BITS-1:0]       original_restart_period;
  logic                        original_period_change;
  logic [COUNT_BITS-1:0]       original_switch_count;
  logic [FIXED_BITS-1:0]       original_bin;
  logic [1:0][31:0]            original_width_min;
  logic [1:0][31:0]            original_width_max;
  logic [1:0]                  original_ring_read_request;
  logic [RING_INDEX_BITS-1:0]  original_ring_read_entry;
  logic                        original_drained;
  logic [1:0]                  original_st_overflow;

  logic                        mutant_clock_enable;
  logic                        mutant_gate_open;
  logic [TIME_BITS-1:0]        mutant_anchor;
  logic                        mutant_cfg_ack;
  logic                        mutant_cfg_err;
  logic [31:0]                 mutant_cfg_rdata;
  logic [FIXED_BITS-1:0]       mutant_period;
  logic [FIXED_BITS-1:0]       mutant_restart_period;
  logic                        mutant_period_change;
  logic [COUNT_BITS-1:0]       mutant_switch_count;
  logic [FIXED_BITS-1:0]       mutant_bin;
  logic [1:0][31:0]            mutant_width_min;
  logic [1:0][31:0]            mutant_width_max;
  logic [1:0]                  mutant_ring_read_request;
  logic [RING_INDEX_BITS-1:0]  mutant_ring_read_entry;
  logic                        mutant_drained;
  logic [1:0]                  mutant_st_overflow;

  group_regs u_original (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .core_clk_en(core_clk_en),
    .anchor_time(anchor_time),
    .core_rst_n(core_rst_n),
    .clock_enable(original_clock_enable),
    .gate_open(original_gate_open),
    .anchor(original_anchor),
    .published_count(published_count),
    .count_snapshot(count_snapshot),
    .marker_release(marker_release),
    .period_pending(period_pending),
    .base_anchor(base_anchor),
    .base_count(base_count),
    .base_settled(base_settled),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(original_cfg_ack),
    .cfg_err(original_cfg_err),
    .cfg_rdata(original_cfg_rdata),
    .period(original_period),
    .restart_period(original_restart_period),
    .period_change(original_period_change),
    .switch_count(original_switch_count),
    .bin(original_bin),
    .width_min(original_width_min),
    .width_max(original_width_max),
    .overflow_toggle(overflow_toggle),
    .edge_normalized(edge_normalized),
    .ring_index(ring_index),
    .ring_read_request(original_ring_read_request),
    .ring_read_entry(original_ring_read_entry),
    .ring_read_data(ring_read_data),
    .fifo_idle(fifo_idle),
    .pipeline_busy(pipeline_busy),
    .history_busy(history_busy),
    .merge_busy(merge_busy),
    .drained(original_drained),
    .st_overflow(original_st_overflow)
  );

  group_regs_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .core_clk_en(core_clk_en),
    .anchor_time(anchor_time),
    .core_rst_n(core_rst_n),
    .clock_enable(mutant_clock_enable),
    .gate_open(mutant_gate_open),
    .anchor(mutant_anchor),
    .published_count(published_count),
    .count_snapshot(count_snapshot),
    .marker_release(marker_release),
    .period_pending(period_pending),
    .base_anchor(base_anchor),
    .base_count(base_count),
    .base_settled(base_settled),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(mutant_cfg_ack),
    .cfg_err(mutant_cfg_err),
    .cfg_rdata(mutant_cfg_rdata),
    .period(mutant_period),
    .restart_period(mutant_restart_period),
    .period_change(mutant_period_change),
    .switch_count(mutant_switch_count),
    .bin(mutant_bin),
    .width_min(mutant_width_min),
    .width_max(mutant_width_max),
    .overflow_toggle(overflow_toggle),
    .edge_normalized(edge_normalized),
    .ring_index(ring_index),
    .ring_read_request(mutant_ring_read_request),
    .ring_read_entry(mutant_ring_read_entry),
    .ring_read_data(ring_read_data),
    .fifo_idle(fifo_idle),
    .pipeline_busy(pipeline_busy),
    .history_busy(history_busy),
    .merge_busy(merge_busy),
    .drained(mutant_drained),
    .st_overflow(mutant_st_overflow)
  );

  // reset at the start
  // Every register starts free. Only the one with an initial value here marks
  // the first cycle, in which the chip reset is asserted.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // environment
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end

    // The top clears cfg_req with the chip reset. The partition releases its
    // own copy of that reset three core cycles later, long before an SPI frame
    // can reach bit 15 and issue a request.
    if (REQUEST_LOW_IN_RESET && !rst_n) begin
      assume (!cfg_req);
    end
  end

  // outputs in every cycle
  always_comb begin
    clock_enable_equal: assert (original_clock_enable == mutant_clock_enable);
    gate_open_equal: assert (original_gate_open == mutant_gate_open);
    anchor_equal: assert (original_anchor == mutant_anchor);
    cfg_ack_equal: assert (original_cfg_ack == mutant_cfg_ack);
    cfg_err_equal: assert (original_cfg_err == mutant_cfg_err);
    cfg_rdata_equal: assert (original_cfg_rdata == mutant_cfg_rdata);
    period_equal: assert (original_period == mutant_period);
    restart_period_equal: assert (original_restart_period == mutant_restart_period);
    period_change_equal: assert (original_period_change == mutant_period_change);
    switch_count_equal: assert (original_switch_count == mutant_switch_count);
    bin_equal: assert (original_bin == mutant_bin);
    width_min_equal: assert (original_width_min == mutant_width_min);
    width_max_equal: assert (original_width_max == mutant_width_max);
    ring_read_request_equal: assert (original_ring_read_request == mutant_ring_read_request);
    ring_read_entry_equal: assert (original_ring_read_entry == mutant_ring_read_entry);
    drained_equal: assert (original_drained == mutant_drained);
    st_overflow_equal: assert (original_st_overflow == mutant_st_overflow);
  end

endmodule
