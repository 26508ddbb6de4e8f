`timescale 1ns/1ps

// Unit bench of a PERIOD change while the group runs: group_regs and both
// pins' normalizers, with counts about 5 x 10^7 past the base, trims up and
// down, rebases started by edges and by bound tokens, a refused second write,
// a restart marker that ends a pending change, and count snapshots.
module period_trim_tb;
  import tia_pkg::*;

  localparam real HALF_NS = 3.636;
  localparam int CHANGE_CYCLES = 400;

  logic                               clk;
  logic                               rst_n;
  logic                               core_rst_n;
  logic [TIME_BITS-1:0]               anchor_time;
  logic [TIME_BITS-1:0]               anchor;
  logic                               clock_enable;
  logic                               gate_open;
  logic [COUNT_BITS-1:0]              published_count;
  logic                               count_snapshot;
  logic [1:0]                         marker_release;
  logic [1:0]                         period_pending;
  logic [1:0][COUNT_BITS-1:0]         base_anchor;
  logic [1:0][COUNT_BITS-1:0]         base_count;
  logic [1:0]                         base_settled;
  logic                               cfg_req;
  logic                               cfg_we;
  logic [9:0]                         cfg_addr;
  logic [31:0]                        cfg_wdata;
  logic                               cfg_ack;
  logic                               cfg_err;
  logic [31:0]                        cfg_rdata;
  logic [FIXED_BITS-1:0]              period;
  logic [FIXED_BITS-1:0]              restart_period;
  logic                               period_change;
  logic [COUNT_BITS-1:0]              switch_count;
  logic [FIXED_BITS-1:0]              bin;
  logic [1:0][31:0]                   width_min;
  logic [1:0][31:0]                   width_max;
  logic [1:0]                         edge_normalized;
  logic [1:0]                         ring_read_request;
  logic [RING_INDEX_BITS-1:0]         ring_read_entry;
  logic [1:0]                         fifo_idle;
  logic [1:0]                         pipeline_busy;
  logic                               drained;
  logic [1:0]                         st_overflow;
  logic [TIME_BITS-1:0]               restart_anchor;
  logic [1:0]                         advance;
  logic [1:0]                         head_valid;
  logic [1:0][FIFO_WORD_BITS-1:0]     head_word;
  logic [1:0]                         entry_ready;
  logic [1:0]                         marker_waiting;
  logic [1:0]                         marker_taken;
  logic [1:0]                         last_edge_valid;
  logic [1:0][TIME_BITS-1:0]          last_edge_time;
  logic [1:0][1:0]                    token_kind;
  logic [1:0]                         token_polarity;
  logic [1:0][TIME_BITS-1:0]          token_time;
  logic [1:0][TIME_BITS-1:0]          pin_bound;

  group_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .core_clk_en(1'b1),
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
    .overflow_toggle(2'b00),
    .edge_normalized(edge_normalized),
    .ring_index('0),
    .ring_read_request(ring_read_request),
    .ring_read_entry(ring_read_entry),
    .ring_read_data('0),
    .fifo_idle(fifo_idle),
    .pipeline_busy(pipeline_busy),
    .history_busy(2'b00),
    .merge_busy(1'b0),
    .drained(drained),
    .st_overflow(st_overflow)
  );

  for (genvar pin = 0; pin < 2; pin++) begin : g_pin
    time_normalizer u_normalizer (
      .clk(clk),
      .rst_n(core_rst_n),
      .chip_rst_n(rst_n),
      .advance(advance[pin]),
      .head_valid(head_valid[pin]),
      .head_word(head_word[pin]),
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
      .entry_ready(entry_ready[pin]),
      .marker_waiting(marker_waiting[pin]),
      .marker_taken(marker_taken[pin]),
      .last_edge_valid(last_edge_valid[pin]),
      .last_edge_time(last_edge_time[pin]),
      .token_kind(token_kind[pin]),
      .token_polarity(token_polarity[pin]),
      .token_time(token_time[pin]),
      .pin_bound(pin_bound[pin]),
      .busy(pipeline_busy[pin]),
      .period_pending(period_pending[pin]),
      .base_anchor(base_anchor[pin]),
      .base_count(base_count[pin]),
      .base_settled(base_settled[pin]),
      .edge_normalized(edge_normalized[pin])
    );
  end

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

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns in %s: %s", $realtime, case_name, message);
    if (errors > 20)
      $fatal(1, "UNIT FAIL period_trim: too many errors");
  endfunction

  // runs and their period changes
  // A run starts at its marker's decision with A256 = 256 x anchor, its
  // marker count and the PERIOD of that moment. Each accepted write while it
  // is the latest decided run adds a switch.
  localparam int RUNS = 16;
  localparam int SWITCHES = 8;

  bit [COUNT_BITS-1:0]  run_anchor [RUNS];
  bit [COUNT_BITS-1:0]  run_base [RUNS];
  bit [FIXED_BITS-1:0]  run_period [RUNS];
  bit [COUNT_BITS-1:0]  run_marker_count [RUNS];
  int                   run_switches [RUNS];
  bit [COUNT_BITS-1:0]  switch_at [RUNS][SWITCHES];
  bit [FIXED_BITS-1:0]  switch_period [RUNS][SWITCHES];
  int                   runs_pushed;
  int                   runs_decided;

  // time base of a run that applies to a count
  function automatic void base_for(int run, bit [COUNT_BITS-1:0] count, output bit [COUNT_BITS-1:0] anchor256,
                                   output bit [COUNT_BITS-1:0] base, output bit [FIXED_BITS-1:0] step);
    bit [95:0] moved;
    anchor256 = run_anchor[run];
    base = run_base[run];
    step = run_period[run];
    for (int i = 0; i < run_switches[run]; i++) begin
      if (count >= switch_at[run][i]) begin
        moved = 96'(anchor256) + 96'(switch_at[run][i] - base) * 96'(step);
        anchor256 = moved[COUNT_BITS-1:0];
        base = switch_at[run][i];
        step = switch_period[run][i];
      end
    end
  endfunction

  // floor((A256 + (k - k0) x PERIOD + fine x BIN) / 256) mod 2^40
  function automatic bit [TIME_BITS-1:0] formula(int run, bit [COUNT_BITS-1:0] count, bit [5:0] fine);
    bit [COUNT_BITS-1:0] anchor256;
    bit [COUNT_BITS-1:0] base;
    bit [FIXED_BITS-1:0] step;
    bit [95:0] sum;
    base_for(run, count, anchor256, base, step);
    sum = 96'(anchor256) + 96'(count - base) * 96'(step) + 96'(fine) * 96'(bin);
    return sum[COUNT_BITS-1:FRACTION_BITS];
  endfunction

  // capture side and FIFOs
  typedef struct {
    bit                   marker;
    bit                   polarity;
    bit [5:0]             fine;
    bit [COUNT_BITS-1:0]  count;
    int                   run;
  } tag_t;

  tag_t                 fifo [2][$];
  tag_t                 in_flight [2][$];
  bit [COUNT_BITS-1:0]  true_count;
  int                   tick_phase;
  bit                   capture_running;
  int                   density [2];
  bit                   sparse;
  int                   hold_left [2];
  bit                   hold_release;
  bit [1:0]             waiting_seen;
  bit [COUNT_BITS-1:0]  published_now;

  task automatic push_word(int pin, bit marker);
    tag_t tag;
    tag.marker = marker;
    tag.polarity = 1'(pick(2));
    tag.fine = marker ? 6'd0 : 6'(pick(64));
    tag.count = true_count;
    tag.run = runs_pushed - 1;
    fifo[pin].push_back(tag);
  endtask

  task automatic push_marker();
    run_marker_count[runs_pushed] = true_count;
    runs_pushed++;
    push_word(0, 1);
    push_word(1, 1);
  endtask

  function automatic bit [FIFO_WORD_BITS-1:0] word_of(tag_t tag);
    if (tag.marker)
      return {MARKER_EVENT, tag.count[COARSE_BITS-1:0]};
    return {1'b1, tag.polarity, tag.fine, tag.count[COARSE_BITS-1:0]};
  endfunction

  // output checks
  int                   words_moved;
  int                   edges_checked;
  int                   markers_checked;
  int                   bounds_checked;
  int                   switched_edges;
  int                   switched_bounds;
  int                   early_bounds;
  int                   output_run [2];
  bit                   previous_valid [2];
  bit [TIME_BITS-1:0]   previous_time [2];

  // Bound tokens still on their way when the bench moves the count by force
  // carry the count from before, so they are not checked for a while.
  int                   bound_skip;

  // A word can lead the published count by 2, so a pin that has just moved
  // can still send bound tokens of up to two counts below the switch count.
  // They use the new base too, which keeps them below the rebase token's time.
  function automatic bit [TIME_BITS-1:0] early_bound(int run, bit [COUNT_BITS-1:0] published);
    bit [COUNT_BITS-1:0] anchor256;
    bit [COUNT_BITS-1:0] base;
    bit [FIXED_BITS-1:0] step;
    bit [COUNT_BITS-1:0] difference;
    bit [95:0] sum;
    base_for(run, published + 48'd2, anchor256, base, step);
    if (published == base)
      return anchor256[COUNT_BITS-1:FRACTION_BITS];
    difference = published - 48'd1 - base;
    sum = 96'(anchor256) + 96'(difference) * 96'(step);
    return sum[COUNT_BITS-1:FRACTION_BITS];
  endfunction

  function automatic bit bound_matches(int pin, bit [TIME_BITS-1:0] value, output bit switched);
    int run;
    bit [COUNT_BITS-1:0] anchor256;
    bit [COUNT_BITS-1:0] base;
    bit [FIXED_BITS-1:0] step;
    run = output_run[pin];
    switched = 0;
    for (int back = 0; back < 40; back++) begin
      bit [COUNT_BITS-1:0] published;
      published = published_count - 48'(back);
      if (published < run_marker_count[run])
        break;
      if (published == run_marker_count[run]) begin
        if (value == run_anchor[run][COUNT_BITS-1:FRACTION_BITS])
          return 1;
      end else if (value == formula(run, published - 48'd1, 6'd0)) begin
        base_for(run, published - 48'd1, anchor256, base, step);
        switched = base != run_base[run];
        return 1;
      end else if (value == early_bound(run, published)) begin
        early_bounds++;
        return 1;
      end
    end
    return 0;
  endfunction

  // The rebase waits for an edge above the switch count.
  function automatic bit token_kind_held(int pin);
    if (pin == 0)
      return g_pin[0].u_normalizer.count_kind == TOKEN_EDGE && g_pin[0].u_normalizer.count_value != switch_count;
    return g_pin[1].u_normalizer.count_kind == TOKEN_EDGE && g_pin[1].u_normalizer.count_value != switch_count;
  endfunction

  task automatic check_token(int pin);
    tag_t tag;
    bit [TIME_BITS-1:0] expected;
    bit switched;
    if (token_kind[pin] == TOKEN_EDGE || token_kind[pin] == TOKEN_MARKER) begin
      if (in_flight[pin].size() == 0) begin
        fail($sformatf("pin %0d sends a token of kind %0d with none expected", pin, token_kind[pin]));
        return;
      end
      tag = in_flight[pin].pop_front();
      if (tag.marker != (token_kind[pin] == TOKEN_MARKER)) begin
        fail($sformatf("pin %0d sends kind %0d where a %0s was due", pin, token_kind[pin], tag.marker ? "marker" : "edge"));
        return;
      end
      if (tag.marker) begin
        expected = run_anchor[tag.run][COUNT_BITS-1:FRACTION_BITS];
        output_run[pin] = tag.run;
        markers_checked++;
      end else begin
        bit [COUNT_BITS-1:0] anchor256;
        bit [COUNT_BITS-1:0] base;
        bit [FIXED_BITS-1:0] step;
        expected = formula(tag.run, tag.count, tag.fine);
        base_for(tag.run, tag.count, anchor256, base, step);
        if (base != run_base[tag.run])
          switched_edges++;
        edges_checked++;
        if (token_polarity[pin] !== tag.polarity)
          fail($sformatf("pin %0d edge polarity", pin));
      end
      if (token_time[pin] !== expected)
        fail($sformatf("pin %0d %0s of count %0d (k - k0 = %0d) fine %0d has time %0d, expected %0d (%0d ps off)",
                       pin, tag.marker ? "marker" : "edge", tag.count, tag.count - run_base[tag.run], tag.fine,
                       token_time[pin], expected, $signed(TIME_BITS'(token_time[pin] - expected))));
      if (previous_valid[pin] && time_before(token_time[pin], previous_time[pin]))
        fail($sformatf("pin %0d time %0d is before the previous %0d", pin, token_time[pin], previous_time[pin]));
      previous_valid[pin] = 1;
      previous_time[pin] = token_time[pin];
    end else if (token_kind[pin] == TOKEN_BOUND && output_run[pin] >= 0 && bound_skip == 0) begin
      if (!bound_matches(pin, token_time[pin], switched))
        fail($sformatf("pin %0d bound token %0d fits no recent count of run %0d", pin, token_time[pin], output_run[pin]));
      bounds_checked++;
      if (switched)
        switched_bounds++;
    end
  endtask

  // configuration port and snapshot pulse
  bit                   request_pending;
  bit                   request_write;
  bit [9:0]             request_address;
  bit [31:0]            request_data;
  bit                   snapshot_pending;
  bit                   access_busy;
  bit                   access_done;
  bit                   access_error;
  bit [31:0]            access_data;
  int                   access_wait;

  // One core cycle: inputs at the falling edge, the rising edge, and then
  // the bookkeeping of what the rising edge took.
  task automatic cycle();
    bit [1:0] pop;
    bit [1:0] taken;
    @(negedge clk);
    count_snapshot = snapshot_pending;
    snapshot_pending = 0;
    cfg_req = request_pending;
    if (request_pending) begin
      cfg_we = request_write;
      cfg_addr = request_address;
      cfg_wdata = request_data;
      request_pending = 0;
    end
    if (cfg_ack) begin
      access_done = 1;
      access_busy = 0;
      access_error = cfg_err;
      access_data = cfg_rdata;
    end

    // capture cycles of 2.75 core cycles, the published count up to two behind
    tick_phase += 4;
    if (tick_phase >= 11 && capture_running) begin
      bit [COUNT_BITS-1:0] published;
      tick_phase -= 11;
      true_count++;
      for (int pin = 0; pin < 2; pin++) begin
        if (sparse ? true_count[1:0] == 2'(pin + 1) : pick(100) < density[pin])
          push_word(pin, 0);
      end
      published = true_count - 48'(pick(3));
      if (published > published_count)
        published_count = published;
    end
    published_now = published_count;

    // stalls
    for (int pin = 0; pin < 2; pin++) begin
      if (hold_left[pin] > 0) begin
        hold_left[pin]--;
        advance[pin] = 1'b0;
      end else begin
        advance[pin] = pick(100) >= 20;
        if (pick(100) < 2)
          hold_left[pin] = 2 + pick(10);
      end
      head_valid[pin] = fifo[pin].size() != 0;
      head_word[pin] = head_valid[pin] ? word_of(fifo[pin][0]) : FIFO_WORD_BITS'(pick(32'h7FFF_FFFF));
      fifo_idle[pin] = !head_valid[pin] && pick(100) < 85;
    end

    // decisions, as restart_anchor makes them
    if (marker_release == 2'b00 && (&marker_waiting) && (&waiting_seen) && !hold_release && runs_decided < runs_pushed) begin
      bit [TIME_BITS-1:0] floor_time;
      floor_time = restart_anchor;
      for (int pin = 0; pin < 2; pin++) begin
        if (previous_valid[pin] && time_before(floor_time, previous_time[pin]))
          floor_time = previous_time[pin];
      end
      restart_anchor = floor_time + TIME_BITS'(1 + pick(5000));
      run_anchor[runs_decided] = {restart_anchor, 8'h00};
      run_base[runs_decided] = run_marker_count[runs_decided];
      run_period[runs_decided] = period;
      run_switches[runs_decided] = 0;
      runs_decided++;
      marker_release = 2'b11;
    end
    waiting_seen = marker_waiting;
    if (bound_skip > 0)
      bound_skip--;
    #0.1;

    // Once both pins have settled they must hold one time base. This ends
    // the run at once, ahead of the same assertion in group_regs.
    if ((&base_settled) && (base_anchor[0] !== base_anchor[1] || base_count[0] !== base_count[1]))
      $fatal(1, "UNIT FAIL period_trim: pin 0 holds the time base %0h at %0d and pin 1 %0h at %0d",
             base_anchor[0], base_count[0], base_anchor[1], base_count[1]);

    // tokens leaving the time stage in this cycle
    for (int pin = 0; pin < 2; pin++) begin
      if (advance[pin])
        check_token(pin);
    end
    pop = advance & entry_ready & head_valid;
    taken = marker_taken;
    if (advance[0] && g_pin[0].u_normalizer.rebase_issue && token_kind_held(0))
      words_moved++;
    if (advance[1] && g_pin[1].u_normalizer.rebase_issue && token_kind_held(1))
      words_moved++;

    @(posedge clk);
    #0.1;
    for (int pin = 0; pin < 2; pin++) begin
      if (pop[pin])
        in_flight[pin].push_back(fifo[pin].pop_front());
      if (taken[pin]) begin
        marker_release[pin] = 1'b0;
        if (restart_period !== run_period[runs_decided - 1])
          fail($sformatf("pin %0d took its marker with restart_period %0h, expected %0h", pin, restart_period, run_period[runs_decided - 1]));
      end
    end
    if (access_busy) begin
      access_wait++;
      if (access_wait > 8)
        fail("no answer on the configuration port");
    end
  endtask

  // The request goes out in one cycle and is decoded in the next, with the
  // published count of that cycle.
  bit [COUNT_BITS-1:0]  published_at_decode;

  task automatic access(bit write, bit [9:0] address, bit [31:0] data, output bit error, output bit [31:0] value);
    request_pending = 1;
    request_write = write;
    request_address = address;
    request_data = data;
    access_busy = 1;
    access_done = 0;
    access_wait = 0;
    cycle();
    cycle();
    published_at_decode = published_now;
    while (!access_done)
      cycle();
    error = access_error;
    value = access_data;
  endtask

  task automatic read(bit [9:0] address, output bit [31:0] value);
    bit error;
    access(0, address, 32'd0, error, value);
    if (error)
      fail($sformatf("read of %0h answers an error", address));
  endtask

  task automatic run_cycles(int count);
    repeat (count) cycle();
  endtask

  task automatic drain();
    int cycles;
    cycles = 0;
    while ((fifo[0].size() != 0 || fifo[1].size() != 0 || in_flight[0].size() != 0 || in_flight[1].size() != 0
            || (|pipeline_busy) || marker_release != 2'b00) && cycles < 5000) begin
      cycle();
      cycles++;
    end
    if (cycles == 5000)
      fail("the pipelines did not drain");
  endtask

  // shown time base against the model's
  task automatic check_shown_base(int run, bit [COUNT_BITS-1:0] count);
    bit [COUNT_BITS-1:0] anchor256;
    bit [COUNT_BITS-1:0] base;
    bit [FIXED_BITS-1:0] step;
    bit [31:0] anchor_low;
    bit [31:0] anchor_high;
    bit [31:0] fraction;
    bit [31:0] base_low;
    bit [31:0] base_high;
    base_for(run, count, anchor256, base, step);
    read(GROUP_ANCHOR_LO, anchor_low);
    read(GROUP_ANCHOR_HI, anchor_high);
    read(GROUP_ANCHOR_FRACTION, fraction);
    read(GROUP_BASE_COUNT_LO, base_low);
    read(GROUP_BASE_COUNT_HI, base_high);
    if ({anchor_high[7:0], anchor_low, fraction[7:0]} !== anchor256 || anchor_high[31:8] != 0 || fraction[31:8] != 0)
      fail($sformatf("ANCHOR and ANCHOR_FRACTION read %0h.%02h, expected %0h.%02h", {anchor_high, anchor_low}, fraction,
                     anchor256[COUNT_BITS-1:FRACTION_BITS], anchor256[FRACTION_BITS-1:0]));
    if ({base_high[15:0], base_low} !== base || base_high[31:16] != 0)
      fail($sformatf("BASE_COUNT reads %0d, expected %0d", {base_high, base_low}, base));
    for (int pin = 0; pin < 2; pin++) begin
      if (base_anchor[pin] !== anchor256 || base_count[pin] !== base)
        fail($sformatf("pin %0d holds the time base %0h at %0d, expected %0h at %0d", pin, base_anchor[pin], base_count[pin], anchor256, base));
    end
  endtask

  task automatic wait_settled(string what);
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      run_cycles(10);
      read(GROUP_STATUS, status);
      polls++;
    end while (status[3] && polls < 40);
    if (status[3])
      fail($sformatf("STATUS[3] still set %0d cycles after %s", polls * 13, what));
  endtask

  // A PERIOD write while the group runs, a refused second write, and the
  // shown base once both pins have moved.
  int  changes_accepted;
  int  changes_refused;

  task automatic change_period(bit [FIXED_BITS-1:0] value);
    bit error;
    bit [31:0] data;
    bit [COUNT_BITS-1:0] expected_switch;
    int run;
    run = runs_decided - 1;
    access(1, GROUP_PERIOD, {8'h00, value}, error, data);
    expected_switch = published_at_decode + 48'd3;
    if (error) begin
      fail("an accepted PERIOD write answers an error");
      return;
    end
    switch_at[run][run_switches[run]] = expected_switch;
    switch_period[run][run_switches[run]] = value;
    run_switches[run]++;
    changes_accepted++;
    if (switch_count !== expected_switch)
      fail($sformatf("switch count %0d, expected %0d", switch_count, expected_switch));

    // pending, and a second write refused
    read(GROUP_STATUS, data);
    if (!data[3])
      fail("STATUS[3] is clear just after a PERIOD write");
    access(1, GROUP_PERIOD, {8'h00, value ^ 24'h000F0F}, error, data);
    if (!error)
      fail("a PERIOD write while a change is pending answers no error");
    else
      changes_refused++;
    read(GROUP_PERIOD, data);
    if (data != {8'h00, value})
      fail($sformatf("PERIOD reads %0h after the refused write, expected %0h", data, value));

    wait_settled("a PERIOD write");
    check_shown_base(run, expected_switch);
  endtask

  // snapshots of the published count
  int  snapshots_checked;

  task automatic snapshot();
    bit [COUNT_BITS-1:0] expected;
    bit [31:0] low;
    bit [31:0] high;
    snapshot_pending = 1;
    cycle();
    cycle();
    expected = published_now;
    read(GROUP_SNAP_COUNT_LO, low);
    read(GROUP_SNAP_COUNT_HI, high);
    if ({high[15:0], low} !== expected || high[31:16] != 0)
      fail($sformatf("SNAP_COUNT reads %0d, expected %0d", {high, low}, expected));
    snapshots_checked++;
  endtask

  initial begin
    bit [31:0] data;
    bit error;
    if (!$value$plusargs("seed=%d", noise))
      noise = 32'h2468_ACE1;
    errors = 0;
    case_name = "reset";
    rst_n = 1'b0;
    core_rst_n = 1'b0;
    anchor_time = '0;
    count_snapshot = 1'b0;
    marker_release = 2'b00;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    restart_anchor = 40'd1_000_000;
    advance = 2'b00;
    head_valid = 2'b00;
    head_word = '0;
    fifo_idle = 2'b11;
    published_count = '0;
    true_count = 48'd1000;
    tick_phase = 0;
    capture_running = 0;
    density = '{40, 40};
    sparse = 0;
    hold_left = '{0, 0};
    hold_release = 0;
    waiting_seen = 2'b00;
    runs_pushed = 0;
    runs_decided = 0;
    output_run = '{-1, -1};
    previous_valid = '{0, 0};
    access_busy = 0;
    access_done = 0;
    request_pending = 0;
    snapshot_pending = 0;
    bound_skip = 0;
    words_moved = 0;
    early_bounds = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    core_rst_n = 1'b1;
    published_count = true_count;

    // start and a first run
    case_name = "start";
    push_marker();
    capture_running = 1;
    run_cycles(300);
    snapshot();

    // counts far past the base: the FIFOs drain, and the count jumps
    case_name = "count jump";
    density = '{0, 0};
    drain();
    true_count = true_count + 48'd50_000_000 - 48'd300;
    published_count = true_count;
    previous_valid = '{0, 0};
    bound_skip = 40;
    density = '{45, 30};
    run_cycles(300);
    snapshot();

    // a trim up and a trim down while edges flow on both pins
    case_name = "trim up";
    change_period(PERIOD_RESET + 24'd37);
    run_cycles(CHANGE_CYCLES);
    snapshot();
    case_name = "trim down";
    change_period(PERIOD_RESET - 24'd53);
    run_cycles(CHANGE_CYCLES);

    // Both pins stall with one edge in every four counts queued, so the first
    // word past the switch count is often above it and carries a fine code.
    case_name = "trim behind a backlog";
    for (int trial = 0; trial < 4; trial++) begin
      sparse = 1;
      run_cycles(40);
      hold_left = '{50, 50};
      change_period(PERIOD_RESET + 24'(trial * 19 + 3));
      sparse = 0;
      run_cycles(100);
    end

    // pin 1 without edges, so a bound token moves it
    case_name = "trim with pin 1 idle";
    density = '{45, 0};
    run_cycles(50);
    change_period(PERIOD_RESET + 24'd4000);
    run_cycles(CHANGE_CYCLES);

    // both pins idle
    case_name = "trim with both pins idle";
    density = '{0, 0};
    run_cycles(50);
    change_period(PERIOD_RESET - 24'd3000);
    run_cycles(CHANGE_CYCLES);
    snapshot();

    // a marker waiting at both entries ends the pending change, with the
    // count frozen as in a stop, so that no word can reach the switch count
    case_name = "marker ahead of the switch count";
    density = '{40, 40};
    run_cycles(100);
    density = '{0, 0};
    capture_running = 0;
    drain();
    true_count++;
    published_count = true_count;
    bound_skip = 40;
    push_marker();
    hold_release = 1;
    run_cycles(20);
    access(1, GROUP_PERIOD, {8'h00, PERIOD_RESET + 24'd211}, error, data);
    if (error)
      fail("a PERIOD write with a marker waiting answers an error");
    read(GROUP_STATUS, data);
    if (!data[3])
      fail("STATUS[3] is clear with a marker waiting after a PERIOD write");
    hold_release = 0;
    while (runs_decided < runs_pushed || marker_release != 2'b00)
      cycle();
    read(GROUP_STATUS, data);
    if (data[3])
      fail("STATUS[3] is still set after both markers took the new PERIOD");
    if (run_period[runs_decided - 1] != PERIOD_RESET + 24'd211)
      fail("the run after the marker did not start on the new PERIOD");
    drain();
    check_shown_base(runs_decided - 1, run_marker_count[runs_decided - 1]);
    capture_running = 1;
    density = '{40, 40};
    run_cycles(CHANGE_CYCLES);

    // a trim in the new run
    case_name = "trim after the restart";
    change_period(PERIOD_RESET + 24'd5);
    run_cycles(CHANGE_CYCLES);
    snapshot();

    case_name = "drain";
    density = '{0, 0};
    drain();
    run_cycles(20);

    // a bench that checked nothing fails too
    if (edges_checked < 500 || switched_edges < 200 || bounds_checked < 500 || switched_bounds < 100
        || markers_checked != 4 || changes_accepted != 9 || changes_refused != 9 || snapshots_checked != 5
        || words_moved < 4) begin
      errors++;
      $display("ERROR: too few checks");
    end
    $display("period_trim: %0d edges (%0d after a switch), %0d bounds (%0d after a switch), %0d markers; %0d changes, %0d refused, %0d snapshots; %0d rebases behind a word above the switch count, %0d bounds below it on the new base",
             edges_checked, switched_edges, bounds_checked, switched_bounds, markers_checked, changes_accepted,
             changes_refused, snapshots_checked, words_moved, early_bounds);
    if (errors == 0) begin
      $display("UNIT PASS period_trim");
      $finish;
    end else begin
      $fatal(1, "UNIT FAIL period_trim: %0d errors", errors);
    end
  end

endmodule
