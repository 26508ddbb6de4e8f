// Channel-group partition: two pins on one DDR capture port, each with its
// capture FIFO, time normalizer, pulse width checker and edge history, and a
// two-pin merge that sends time-ordered edges to the top over credits. The
// registers and the configuration port run on the ungated core clock; the
// rest of the core side runs on a clock gated by core_clk_en.
module tia_group
  import tia_pkg::*;
(
  input  logic                  cap_clk,
  input  logic [EVENT_BITS-1:0] cap_data,
  input  logic                  core_clk,
  input  logic                  core_clk_en,
  input  logic                  cfg_rst_n,
  input  logic                  grp_rst_n,
  input  logic                  cap_rst_n,
  output logic                  ev_valid,
  input  logic                  ev_credit,
  output logic [TIME_BITS-1:0]  ev_time,
  output logic                  ev_pin,
  output logic                  ev_pol,
  output logic [1:0]            ev_width,
  output logic [TIME_BITS-1:0]  wm_time,
  input  logic [TIME_BITS-1:0]  anchor_time,
  input  logic [2:0]            anchor_number,
  input  logic                  count_snapshot,
  output logic                  anchor_taken,
  output logic                  cap_toggle,
  output logic [2:0]            marker_gray,
  output logic                  drained,
  output logic [1:0]            st_overflow,
  input  logic                  cfg_req,
  input  logic                  cfg_we,
  input  logic [9:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic                  cfg_err,
  output logic [31:0]           cfg_rdata,
  input  logic                  test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_en,
  input  logic                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  scan_out
);

  // scan is inserted after synthesis
  assign scan_out = 1'b0;

  // clocks
  logic  clock_enable;
  logic  gated_clk;

  clock_gate u_clock_gate (
    .clk(core_clk),
    .enable(clock_enable),
    .test_enable(test_mode),
    .gated_clk(gated_clk)
  );

  // resets
  // The chip reset clears the coarse count, the FIFO pointers, the ring
  // pointers and the registers. The capture reset request leaves its
  // synchronizer as a synchronous clear of the capture pipeline, and the
  // group reset clears the rest of the core side. The chip reset is
  // synchronized again on the core clock, so that its tree of about a
  // thousand flops starts at a register here rather than at the port.
  logic  chip_rst_n;
  logic  capture_chip_rst_n;
  logic  capture_request_n;
  logic  core_rst_n;

  reset_sync u_chip_reset (
    .clk(core_clk),
    .rst_n_in(cfg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(chip_rst_n),
    .early_rst_n_out()
  );

  reset_sync u_capture_chip_reset (
    .clk(cap_clk),
    .rst_n_in(cfg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(capture_chip_rst_n),
    .early_rst_n_out()
  );

  reset_sync u_capture_reset (
    .clk(cap_clk),
    .rst_n_in(cfg_rst_n & cap_rst_n),
    .test_mode(test_mode),
    .rst_n_out(),
    .early_rst_n_out(capture_request_n)
  );

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(cfg_rst_n & grp_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n),
    .early_rst_n_out()
  );

  // capture port
  logic [1:0]                      write_full;
  logic [1:0]                      write_words_full;
  logic [1:0]                      write_request;
  logic [1:0][FIFO_WORD_BITS-1:0]  write_word;
  logic [1:0]                      overflow_toggle;
  logic [COUNT_BITS-1:0]           published_count;

  ddr_event_rx u_receiver (
    .cap_clk(cap_clk),
    .chip_rst_n(capture_chip_rst_n),
    .direct_rst_n(cfg_rst_n),
    .capture_request_n(capture_request_n),
    .cap_data(cap_data),
    .write_full(write_full),
    .write_words_full(write_words_full),
    .write_request(write_request),
    .write_word(write_word),
    .overflow_toggle(overflow_toggle),
    .cap_toggle(cap_toggle),
    .marker_gray(marker_gray),
    .core_clk(core_clk),
    .core_rst_n(chip_rst_n),
    .published_count(published_count)
  );

  // registers
  logic [TIME_BITS-1:0]             anchor;
  logic                             gate_open;
  logic [TIME_BITS-1:0]             restart_anchor;
  logic [1:0]                       marker_release;
  logic [1:0]                       marker_waiting;
  logic [1:0][2:0]                  marker_number;
  logic [1:0]                       marker_taken;
  logic [1:0]                       last_edge_valid;
  logic [1:0][TIME_BITS-1:0]        last_edge_time;
  logic [FIXED_BITS-1:0]            period;
  logic [FIXED_BITS-1:0]            restart_period;
  logic                             period_change;
  logic [COUNT_BITS-1:0]            switch_count;
  logic [1:0]                       period_pending;
  logic [1:0][COUNT_BITS-1:0]       base_anchor;
  logic [1:0][COUNT_BITS-1:0]       base_count;
  logic [1:0]                       base_settled;
  logic [FIXED_BITS-1:0]            bin;
  logic [1:0][31:0]                 width_min;
  logic [1:0][31:0]                 width_max;
  logic [1:0]                       edge_normalized;
  logic [1:0][RING_INDEX_BITS-1:0]  ring_index;
  logic [1:0]                       ring_read_request;
  logic [RING_INDEX_BITS-1:0]       ring_read_entry;
  logic [1:0][RING_ENTRY_BITS-1:0]  ring_read_data;
  logic [1:0]                       fifo_idle;
  logic [1:0]                       pipeline_busy;
  logic [1:0]                       history_busy;
  logic                             merge_busy;

  group_regs u_regs (
    .clk(core_clk),
    .rst_n(chip_rst_n),
    .test_mode(test_mode),
    .core_clk_en(core_clk_en),
    .anchor_time(anchor_time),
    .core_rst_n(core_rst_n),
    .clock_enable(clock_enable),
    .gate_open(gate_open),
    .anchor(anchor),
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
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .period(period),
    .restart_period(restart_period),
    .period_change(period_change),
    .switch_count(switch_count),
    .bin(bin),
    .width_min(width_min),
    .width_max(width_max),
    .overflow_toggle(overflow_toggle),
    .edge_normalized(edge_normalized),
    .ring_index(ring_index),
    .ring_read_request(ring_read_request),
    .ring_read_entry(ring_read_entry),
    .ring_read_data(ring_read_data),
    .fifo_idle(fifo_idle),
    .pipeline_busy(pipeline_busy),
    .history_busy(history_busy),
    .merge_busy(merge_busy),
    .drained(drained),
    .st_overflow(st_overflow)
  );

  // pins
  logic [1:0]                  advance;
  logic [1:0]                  push;
  logic [1:0][TIME_BITS-1:0]   push_time;
  logic [1:0]                  push_polarity;
  logic [1:0][1:0]             push_width;
  logic [1:0][TIME_BITS-1:0]   pin_bound;
  logic [1:0]                  history_ready;
  logic [1:0]                  send;
  logic [1:0][TIME_BITS-1:0]   head_time;
  logic [1:0]                  head_polarity;
  logic [1:0][1:0]             head_width;

  for (genvar pin = 0; pin < 2; pin++) begin : g_pin
    logic                       head_valid;
    logic [FIFO_WORD_BITS-1:0]  head_word;
    logic [1:0]                 token_kind;
    logic                       entry_ready;

    assign marker_number[pin] = head_word[COARSE_BITS+2:COARSE_BITS];

    capture_fifo u_fifo (
      .write_clk(cap_clk),
      .write_rst_n(capture_chip_rst_n),
      .write_request(write_request[pin]),
      .write_word(write_word[pin]),
      .write_full(write_full[pin]),
      .write_words_full(write_words_full[pin]),
      .read_clk(gated_clk),
      .sync_clk(core_clk),
      .read_rst_n(chip_rst_n),
      .read_ready(advance[pin] & entry_ready),
      .head_valid(head_valid),
      .head_word(head_word),
      .idle(fifo_idle[pin])
    );

    time_normalizer u_normalizer (
      .clk(gated_clk),
      .rst_n(core_rst_n),
      .chip_rst_n(chip_rst_n),
      .advance(advance[pin]),
      .head_valid(head_valid),
      .head_word(head_word),
      .fifo_idle(fifo_idle[pin]),
      .published_count(published_count),
      .period(period),
      .restart_period(restart_period),
      .period_change(period_change),
      .switch_count(switch_count),
      .bin(bin),
      .anchor(anchor),
      .marker_release(marker_release[pin]),
      .restart_anchor(restart_anchor),
      .entry_ready(entry_ready),
      .marker_waiting(marker_waiting[pin]),
      .marker_taken(marker_taken[pin]),
      .last_edge_valid(last_edge_valid[pin]),
      .last_edge_time(last_edge_time[pin]),
      .token_kind(token_kind),
      .token_polarity(push_polarity[pin]),
      .token_time(push_time[pin]),
      .pin_bound(pin_bound[pin]),
      .busy(pipeline_busy[pin]),
      .period_pending(period_pending[pin]),
      .base_anchor(base_anchor[pin]),
      .base_count(base_count[pin]),
      .base_settled(base_settled[pin]),
      .edge_normalized(edge_normalized[pin])
    );

    pulse_width_checker u_width (
      .clk(gated_clk),
      .rst_n(core_rst_n),
      .advance(advance[pin]),
      .token_kind(token_kind),
      .token_polarity(push_polarity[pin]),
      .token_time(push_time[pin]),
      .pin_bound(pin_bound[pin]),
      .width_min(width_min[pin]),
      .width_max(width_max[pin]),
      .push(push[pin]),
      .push_width(push_width[pin])
    );

    edge_history u_history (
      .clk(gated_clk),
      .chip_rst_n(chip_rst_n),
      .cfg_clk(core_clk),
      .write_valid(send[pin]),
      .write_time(head_time[pin]),
      .write_polarity(head_polarity[pin]),
      .write_width(head_width[pin]),
      .write_ready(history_ready[pin]),
      .read_request(ring_read_request[pin]),
      .read_entry(ring_read_entry),
      .read_data(ring_read_data[pin]),
      .ring_index(ring_index[pin]),
      .busy(history_busy[pin])
    );
  end

  // restart anchor
  restart_anchor u_restart_anchor (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .chip_rst_n(chip_rst_n),
    .gate_open(gate_open),
    .proposal(anchor),
    .anchor_number(anchor_number),
    .marker_waiting(marker_waiting),
    .marker_number(marker_number),
    .marker_taken(marker_taken),
    .last_edge_valid(last_edge_valid),
    .last_edge_time(last_edge_time),
    .marker_release(marker_release),
    .restart_anchor(restart_anchor),
    .anchor_taken(anchor_taken)
  );

  // closed runs
  // A disable holds the capture reset while the capture clock may run, and
  // the count then stops one above the last words written, so a pin's bound
  // never passes the other pin's words of that last cycle. Once the request
  // has stood for CAPTURE_CLOSE_CYCLES, a pin with an idle FIFO and nothing
  // in its normalizer writes again only after a restart marker. The request
  // is taken through a synchronizer, since everywhere else it is treated as
  // asynchronous, and a cycle more or less only moves the count.
  logic                                       capture_requested_n;
  logic [$clog2(CAPTURE_CLOSE_CYCLES+1)-1:0]  capture_request_age;
  logic                                       capture_closed;
  logic [1:0]                                 run_closed;

  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_capture_request (
    .clk(core_clk),
    .rst_n(chip_rst_n),
    .d(cap_rst_n),
    .q(capture_requested_n)
  );

  always_ff @(posedge core_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      capture_request_age <= '0;
    end else if (capture_requested_n) begin
      capture_request_age <= '0;
    end else if (!capture_closed) begin
      capture_request_age <= capture_request_age + 1'b1;
    end
  end

  assign capture_closed = capture_request_age == ($clog2(CAPTURE_CLOSE_CYCLES+1))'(CAPTURE_CLOSE_CYCLES);
  assign run_closed = {2{capture_closed}} & fifo_idle & ~pipeline_busy;

  // merge
  group_merge u_merge (
    .clk(gated_clk),
    .rst_n(core_rst_n),
    .chip_rst_n(chip_rst_n),
    .push(push),
    .push_time(push_time),
    .push_polarity(push_polarity),
    .push_width(push_width),
    .pin_bound(pin_bound),
    .marker_waiting(marker_waiting),
    .run_closed(run_closed),
    .history_ready(history_ready),
    .advance(advance),
    .send(send),
    .head_time(head_time),
    .head_polarity(head_polarity),
    .head_width(head_width),
    .ev_credit(ev_credit),
    .ev_valid(ev_valid),
    .ev_time(ev_time),
    .ev_pin(ev_pin),
    .ev_pol(ev_pol),
    .ev_width(ev_width),
    .wm_time(wm_time),
    .busy(merge_busy)
  );

endmodule
