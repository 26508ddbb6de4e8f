`timescale 1ns/1ps

// Unit bench of time_normalizer: coarse counts that wrap under published counts
// of any height, trimmed periods, group resets, and stalls that hold edges and
// markers in every stage while a marker waits at the entry.
module time_normalizer_tb;
  import tia_pkg::*;

  localparam real HALF_NS = 3.636;
  localparam int SEGMENTS = 32;
  localparam int TICKS = 700;

  logic                       clk;
  logic                       rst_n;
  logic                       chip_rst_n;
  logic                       advance;
  logic                       head_valid;
  logic [FIFO_WORD_BITS-1:0]  head_word;
  logic                       fifo_idle;
  logic [COUNT_BITS-1:0]      published_count;
  logic [FIXED_BITS-1:0]      period;
  logic [FIXED_BITS-1:0]      restart_period;
  logic                       period_change;
  logic [COUNT_BITS-1:0]      switch_count;
  logic [FIXED_BITS-1:0]      bin;
  logic [TIME_BITS-1:0]       anchor;
  logic                       marker_release;
  logic [TIME_BITS-1:0]       restart_anchor;
  logic                       entry_ready;
  logic                       marker_waiting;
  logic                       marker_taken;
  logic                       last_edge_valid;
  logic [TIME_BITS-1:0]       last_edge_time;
  logic [1:0]                 token_kind;
  logic                       token_polarity;
  logic [TIME_BITS-1:0]       token_time;
  logic [TIME_BITS-1:0]       pin_bound;
  logic                       busy;
  logic                       period_pending;
  logic [COUNT_BITS-1:0]      pin_base_anchor;
  logic [COUNT_BITS-1:0]      pin_base_count;
  logic                       base_settled;
  logic                       edge_normalized;

  time_normalizer dut (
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
    .entry_ready(entry_ready),
    .marker_waiting(marker_waiting),
    .marker_taken(marker_taken),
    .last_edge_valid(last_edge_valid),
    .last_edge_time(last_edge_time),
    .token_kind(token_kind),
    .token_polarity(token_polarity),
    .token_time(token_time),
    .pin_bound(pin_bound),
    .busy(busy),
    .period_pending(period_pending),
    .base_anchor(pin_base_anchor),
    .base_count(pin_base_count),
    .base_settled(base_settled),
    .edge_normalized(edge_normalized)
  );

  initial begin
    clk = 1'b0;
    forever #(HALF_NS) clk = !clk;
  end

  int         errors;
  string      case_name;
  bit [31:0]  noise;

  function automatic int pick(int span);
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return int'(32'(noise[30:4]) % span);
  endfunction

  function automatic bit [31:0] random32();
    void'(pick(2));
    return noise;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns in %s: %s", $realtime, case_name, message);
    if (errors > 20)
      $fatal(1, "UNIT FAIL time_normalizer: too many errors");
  endfunction

  // The word's count is the one within 2^23 of the published count.
  function automatic bit [COUNT_BITS-1:0] extend(bit [COARSE_BITS-1:0] coarse, bit [COUNT_BITS-1:0] published);
    bit [COUNT_BITS-1:0] candidate;
    bit [COUNT_BITS-1:0] distance;
    candidate = {published[COUNT_BITS-1:COARSE_BITS], coarse};
    distance = candidate - published;
    if (!distance[COUNT_BITS-1] && distance >= (48'd1 << 23))
      candidate -= 48'd1 << COARSE_BITS;
    else if (distance[COUNT_BITS-1] && -distance > (48'd1 << 23))
      candidate += 48'd1 << COARSE_BITS;
    return candidate;
  endfunction

  // A + floor((difference x PERIOD + fine x BIN) / 256), all modulo 2^40
  function automatic bit [TIME_BITS-1:0] scaled_time(bit [TIME_BITS-1:0] base, bit [COUNT_BITS-1:0] difference,
                                                     bit [5:0] fine, bit [FIXED_BITS-1:0] step, bit [FIXED_BITS-1:0] size);
    bit [95:0] sum;
    bit [COUNT_BITS-1:0] folded;
    sum = 96'(difference) * 96'(step) + 96'(fine) * 96'(size);
    folded = sum[COUNT_BITS-1:0];
    return base + folded[COUNT_BITS-1:FRACTION_BITS];
  endfunction

  // expected pipeline, stage 0 (count) to 3 (time)
  typedef struct {
    logic [1:0]             kind;
    bit                     polarity;
    bit [5:0]               fine;
    bit [COUNT_BITS-1:0]    count;
    bit [COUNT_BITS-1:0]    difference;
    bit [TIME_BITS-1:0]     time_value;
  } token_t;

  token_t               stage[4];
  bit [COUNT_BITS-1:0]  base_count;
  bit                   based;
  bit [TIME_BITS-1:0]   expected_anchor;
  bit [FIXED_BITS-1:0]  run_period;
  bit [FIXED_BITS-1:0]  taken_period;
  bit                   expected_last_valid;
  bit [TIME_BITS-1:0]   expected_last_time;
  int                   normalized_expected;
  int                   normalized_seen;

  // words in the FIFO
  bit [FIFO_WORD_BITS-1:0]  fifo[$];

  // coverage of the cases that matter
  int  edges_checked;
  int  markers_checked;
  int  bounds_checked;
  int  behind_wraps;
  int  ahead_wraps;
  int  held_in_product;

  function automatic bit active(int s);
    return stage[s].kind == TOKEN_EDGE || stage[s].kind == TOKEN_MARKER;
  endfunction

  function automatic bit expected_busy();
    return active(0) || active(1) || active(2) || active(3);
  endfunction

  function automatic bit word_is_marker(bit [FIFO_WORD_BITS-1:0] word);
    return !word[FIFO_WORD_BITS-1] && word[FIFO_WORD_BITS-2];
  endfunction

  function automatic void clear_pipeline();
    for (int s = 0; s < 4; s++)
      stage[s].kind = TOKEN_NONE;
    base_count = '0;
    based = 0;
    expected_anchor = '0;
    run_period = PERIOD_RESET;
    taken_period = PERIOD_RESET;
    expected_last_valid = 0;
  endfunction

  // One clock edge of the expected pipeline, with the inputs as they stand.
  function automatic void shift();
    token_t entry;
    bit [FIFO_WORD_BITS-1:0] word;
    if (!advance)
      return;

    // time stage leaves
    if (stage[3].kind == TOKEN_EDGE) begin
      expected_last_valid = 1;
      expected_last_time = stage[3].time_value;
      normalized_expected++;
    end else if (stage[3].kind == TOKEN_MARKER) begin
      expected_last_valid = 0;
    end
    stage[3] = stage[2];

    // product stage
    stage[2] = stage[1];
    if (stage[2].kind == TOKEN_MARKER) begin
      expected_anchor = restart_anchor;
      run_period = taken_period;
      stage[2].time_value = restart_anchor;
    end else begin
      stage[2].time_value = scaled_time(expected_anchor, stage[2].difference, stage[2].fine, run_period, bin);
    end

    // difference stage
    stage[1] = stage[0];
    if (stage[1].kind == TOKEN_EDGE && !based)
      stage[1].kind = TOKEN_NONE;
    if (stage[1].kind == TOKEN_BOUND)
      stage[1].difference = stage[1].count == base_count ? '0 : stage[1].count - base_count - 48'd1;
    else
      stage[1].difference = stage[1].count - base_count;
    if (stage[0].kind == TOKEN_MARKER) begin
      base_count = stage[0].count;
      based = 1;
    end

    // entry
    entry.kind = TOKEN_NONE;
    entry.polarity = 0;
    entry.fine = 0;
    entry.count = published_count;
    entry.difference = '0;
    entry.time_value = '0;
    if (fifo.size() != 0) begin
      word = fifo[0];
      entry.polarity = word[FIFO_WORD_BITS-2];
      entry.fine = word[COARSE_BITS +: 6];
      entry.count = extend(word[COARSE_BITS-1:0], published_count);
      if (word[FIFO_WORD_BITS-1])
        entry.kind = TOKEN_EDGE;
      else if (marker_release)
        entry.kind = TOKEN_MARKER;
      if (entry.kind == TOKEN_MARKER)
        taken_period = restart_period;
      if (entry.kind != TOKEN_NONE) begin
        void'(fifo.pop_front());
        if (entry.count[COUNT_BITS-1:COARSE_BITS] != published_count[COUNT_BITS-1:COARSE_BITS]) begin
          if (entry.count < published_count)
            behind_wraps++;
          else
            ahead_wraps++;
        end
      end
    end else if (fifo_idle) begin
      entry.kind = TOKEN_BOUND;
    end
    stage[0] = entry;
  endfunction

  // checks after a clock edge, and of the entry before the next
  task automatic check_outputs();
    if (token_kind !== stage[3].kind)
      fail($sformatf("token kind %0d, expected %0d", token_kind, stage[3].kind));
    else if (stage[3].kind != TOKEN_NONE && token_time !== stage[3].time_value)
      fail($sformatf("token of kind %0d has time %0d, expected %0d", token_kind, token_time, stage[3].time_value));
    else begin
      case (stage[3].kind)
        TOKEN_EDGE: begin
          edges_checked++;
          if (token_polarity !== stage[3].polarity)
            fail("edge polarity");
        end
        TOKEN_MARKER: markers_checked++;
        TOKEN_BOUND: bounds_checked++;
        default: ;
      endcase
    end
    if (last_edge_valid !== expected_last_valid || (expected_last_valid && last_edge_time !== expected_last_time))
      fail($sformatf("last edge %0d at %0d, expected %0d at %0d", last_edge_valid, last_edge_time,
                     expected_last_valid, expected_last_time));
    if (edge_normalized === 1'b1)
      normalized_seen++;
  endtask

  task automatic check_entry();
    bit marker_head;
    bit busy_now;
    marker_head = head_valid && word_is_marker(head_word);
    busy_now = expected_busy();
    if (busy !== busy_now)
      fail($sformatf("busy is %0d with stage kinds %0d %0d %0d %0d", busy, stage[0].kind, stage[1].kind, stage[2].kind, stage[3].kind));
    if (marker_waiting !== (marker_head && !marker_release && !busy_now))
      fail($sformatf("marker_waiting is %0d with a marker %0s at the entry, release %0d, stage kinds %0d %0d %0d %0d",
                     marker_waiting, marker_head ? "" : "not", marker_release, stage[0].kind, stage[1].kind, stage[2].kind, stage[3].kind));
    if (entry_ready !== (!marker_head || marker_release))
      fail("entry_ready");
    if (marker_head && !marker_release && stage[2].kind == TOKEN_EDGE && !active(0) && !active(1) && !active(3))
      held_in_product++;
  endtask

  // capture side: coarse count, published count and words
  bit [COUNT_BITS-1:0]  true_count;
  int                   ticks_left;
  int                   tick_phase;
  int                   density;
  int                   hold_left;
  int                   waited;
  bit                   stall_at_wrap;

  function automatic void put_word(bit [EVENT_BITS-1:0] event_bits);
    fifo.push_back({event_bits, true_count[COARSE_BITS-1:0]});
  endfunction

  bit release_done;

  // One core cycle: inputs for the next edge, the edge, then the checks.
  task automatic cycle();
    bit taken;
    @(negedge clk);
    if (release_done) begin
      marker_release = 1'b0;
      release_done = 0;
    end

    // capture cycles of 2.75 core cycles, the published count up to two behind
    tick_phase += 4;
    if (tick_phase >= 11 && ticks_left > 0) begin
      bit [COUNT_BITS-1:0] published;
      tick_phase -= 11;
      ticks_left--;
      true_count++;
      if (pick(100) < density)
        put_word({1'b1, 1'(pick(2)), 6'(pick(64))});
      else if (pick(100) < 3)
        put_word(MARKER_EVENT);
      published = true_count - 48'(pick(3));

      // a stall as the count wraps leaves words from before the wrap queued behind it
      if (true_count[COARSE_BITS-1:0] == 24'hFFFFFD && stall_at_wrap)
        hold_left = 4 + pick(10);
      if (published > published_count)
        published_count = published;
    end

    // stalls, short and long
    if (hold_left > 0) begin
      hold_left--;
      advance = 1'b0;
    end else begin
      advance = pick(100) >= 25;
      if (pick(100) < 3)
        hold_left = 2 + pick(12);
    end

    head_valid = fifo.size() != 0;
    head_word = head_valid ? fifo[0] : random32();
    fifo_idle = !head_valid && pick(100) < 80;

    // a waiting marker is released a few cycles later, as both pins would be
    if (!marker_release && head_valid && word_is_marker(head_word) && !expected_busy()) begin
      waited++;
      if (waited > 1 + pick(6)) begin
        marker_release = 1'b1;
        restart_anchor = {8'(pick(256)), random32()};
        waited = 0;
      end
    end
    #0.1;
    check_entry();
    taken = advance && head_valid && word_is_marker(head_word) && marker_release;
    if (marker_taken !== taken)
      fail($sformatf("marker_taken is %0d, expected %0d", marker_taken, taken));

    @(posedge clk);
    shift();
    #0.1;
    check_outputs();
    release_done = taken;
  endtask

  task automatic drain();
    int cycles;
    cycles = 0;
    while ((fifo.size() != 0 || expected_busy()) && cycles < 5000) begin
      cycle();
      cycles++;
    end
    if (cycles == 5000)
      fail("the pipeline did not drain");
  endtask

  // A segment starts from an empty FIFO at a new height of the count, with a marker.
  task automatic run_segment(int number);
    int reset_at;
    case_name = $sformatf("segment %0d", number);
    drain();
    period = number % 3 == 0 ? 24'h4E1C03 : 24'(pick(32'hFF_FFFF) | 1);
    bin = number % 3 == 0 ? BIN_RESET : 24'(pick(32'h3_FFFF));
    restart_period = period;
    true_count = {number == 1 ? 24'h001FFF : 24'(pick(32'hFF_FFFF)) | 24'h001000, 24'hFFFF00 - 24'(pick(256))};
    published_count = true_count;
    density = 20 + pick(80);
    stall_at_wrap = number % 2 == 1;
    ticks_left = TICKS;
    put_word(MARKER_EVENT);

    // a group reset in some segments, with words still queued
    reset_at = number % 4 == 3 ? 200 + pick(1000) : -1;
    while (ticks_left > 0) begin
      if (reset_at-- == 0) begin
        @(negedge clk);
        rst_n = 1'b0;
        advance = 1'b0;
        marker_release = 1'b0;
        release_done = 0;
        waited = 0;
        clear_pipeline();
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        put_word(MARKER_EVENT);
      end
      cycle();
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", noise))
      noise = 32'h1234_5678;
    errors = 0;
    case_name = "reset";
    rst_n = 1'b0;
    chip_rst_n = 1'b0;
    advance = 1'b0;
    head_valid = 1'b0;
    head_word = '0;
    fifo_idle = 1'b1;
    published_count = '0;
    period = PERIOD_RESET;
    restart_period = PERIOD_RESET;
    period_change = 1'b0;
    switch_count = '0;
    bin = BIN_RESET;
    anchor = '0;
    marker_release = 1'b0;
    restart_anchor = '0;
    tick_phase = 0;
    hold_left = 0;
    waited = 0;
    release_done = 0;
    stall_at_wrap = 0;
    true_count = '0;
    clear_pipeline();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    chip_rst_n = 1'b1;

    // edges before any marker are dropped
    case_name = "edges before a marker";
    density = 60;
    ticks_left = 40;
    while (ticks_left > 0)
      cycle();

    for (int s = 1; s <= SEGMENTS; s++)
      run_segment(s);
    case_name = "drain";
    drain();
    repeat (8) cycle();
    if (normalized_seen != normalized_expected)
      fail($sformatf("edge_normalized pulsed %0d times for %0d edges", normalized_seen, normalized_expected));

    // a bench that checked nothing fails too
    if (edges_checked < 2000 || markers_checked < 50 || bounds_checked < 1000 || behind_wraps < 10
        || ahead_wraps < 5 || held_in_product < 5) begin
      errors++;
      $display("ERROR: too few checks");
    end
    $display("time_normalizer: %0d edges, %0d markers, %0d bounds checked; %0d words behind and %0d ahead across a wrap; %0d cycles with an edge held in the product stage behind a waiting marker",
             edges_checked, markers_checked, bounds_checked, behind_wraps, ahead_wraps, held_in_product);
    if (errors == 0) begin
      $display("UNIT PASS time_normalizer");
      $finish;
    end else begin
      $fatal(1, "UNIT FAIL time_normalizer: %0d errors", errors);
    end
  end

endmodule
