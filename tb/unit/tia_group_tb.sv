`timescale 1ns/1ps

// Unit bench of the tia_group partition at its ports: restarts after gated
// stops that the anchor jumps across by 0.3 to 1.2 s, short stops in which
// the group's time is ahead of the proposed anchor, two restarts inside one
// drain, and a run too short to write a restart marker.
module tia_group_tb;
  import tia_pkg::*;

  localparam longint TIME_MODULUS = 64'd1 << TIME_BITS;
  localparam longint MS_PS = 1_000_000_000;
  localparam real CORE_HALF_NS = 3.636;
  localparam real CAPTURE_HALF_NS = 10.0;
  localparam int MAX_CYCLES = 200;
  localparam int MAX_EDGES = 4096;
  localparam int CREDITS = 8;

  // registers of this bench
  localparam logic [23:0] PERIOD_VALUE = 24'h4E204D;
  localparam logic [23:0] BIN_VALUE = 24'h013880;
  localparam logic [31:0] WIDTH_MIN0_VALUE = 45_000;
  localparam logic [31:0] WIDTH_MAX0_VALUE = 150_000;
  localparam logic [31:0] WIDTH_MIN1_VALUE = 30_000;
  localparam logic [31:0] WIDTH_MAX1_VALUE = 0;

  logic                  cap_clk;
  logic [EVENT_BITS-1:0] cap_data;
  logic                  core_clk;
  logic                  core_clk_en;
  logic                  cfg_rst_n;
  logic                  grp_rst_n;
  logic                  cap_rst_n;
  logic                  ev_valid;
  logic                  ev_credit;
  logic [TIME_BITS-1:0]  ev_time;
  logic                  ev_pin;
  logic                  ev_pol;
  logic [1:0]            ev_width;
  logic [TIME_BITS-1:0]  wm_time;
  logic [TIME_BITS-1:0]  anchor_time;
  logic [2:0]            anchor_number;
  logic                  anchor_taken;
  logic                  cap_toggle;
  logic [2:0]            marker_gray;
  logic                  drained;
  logic [1:0]            st_overflow;
  logic                  cfg_req;
  logic                  cfg_we;
  logic [9:0]            cfg_addr;
  logic [31:0]           cfg_wdata;
  logic                  cfg_ack;
  logic                  cfg_err;
  logic [31:0]           cfg_rdata;
  logic                  scan_out;

  tia_group dut (
    .cap_clk(cap_clk),
    .cap_data(cap_data),
    .core_clk(core_clk),
    .core_clk_en(core_clk_en),
    .cfg_rst_n(cfg_rst_n),
    .grp_rst_n(grp_rst_n),
    .cap_rst_n(cap_rst_n),
    .ev_valid(ev_valid),
    .ev_credit(ev_credit),
    .ev_time(ev_time),
    .ev_pin(ev_pin),
    .ev_pol(ev_pol),
    .ev_width(ev_width),
    .wm_time(wm_time),
    .anchor_time(anchor_time),
    .anchor_number(anchor_number),
    .count_snapshot(1'b0),
    .anchor_taken(anchor_taken),
    .cap_toggle(cap_toggle),
    .marker_gray(marker_gray),
    .drained(drained),
    .st_overflow(st_overflow),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(1'b0),
    .scan_out(scan_out)
  );

  int     errors;
  string  case_name;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.3f ns in %s: %s", $realtime, case_name, message);
    if (errors > 20)
      $fatal(1, "UNIT FAIL tia_group: too many errors");
  endtask

  function automatic logic [TIME_BITS-1:0] to_chip(longint value);
    longint folded;
    folded = value % TIME_MODULUS;
    if (folded < 0)
      folded += TIME_MODULUS;
    return TIME_BITS'(folded);
  endfunction

  function automatic bit [31:0] next_noise(bit [31:0] state);
    bit [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  bit [31:0] noise;

  function automatic int pick(int span);
    noise = next_noise(noise);
    return int'(noise[27:4]) % span;
  endfunction

  // clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_NS) core_clk = !core_clk;
  end

  // event plan of one run, by capture cycle after the marker cycle
  bit         plan_valid[2][MAX_CYCLES];
  bit         plan_polarity[2][MAX_CYCLES];
  bit [5:0]   plan_fine[2][MAX_CYCLES];
  bit         last_polarity[2];

  // expected edges, in the order in which they must leave
  typedef struct {
    longint    time_ps;
    bit        pin;
    bit        polarity;
    bit [1:0]  width;
  } edge_record;

  edge_record expected[MAX_EDGES];
  int         expected_count;
  int         received_count;
  longint     latest_planned;
  int         run_first_edge;

  function automatic longint edge_time(longint anchor_ps, int cycle, bit [5:0] fine);
    longint fixed_sum;
    fixed_sum = longint'(cycle) * longint'(PERIOD_VALUE) + longint'(fine) * longint'(BIN_VALUE);
    return anchor_ps + fixed_sum / 256;
  endfunction

  // Plans the edges of a run and appends them, sorted by (time, pin), to the
  // expected list. Cycles 2 to last carry edges, with density in percent;
  // dense_from on makes every cycle from there carry an edge on both pins.
  task automatic plan_run(longint anchor_ps, int last, int density, int dense_from, bit pin1_used);
    edge_record run_edges[$];
    edge_record item;
    longint previous_time[2];
    bit     previous_polarity[2];
    bit     previous_valid[2];
    longint width;
    logic [31:0] minimum;
    logic [31:0] maximum;

    run_first_edge = expected_count;
    previous_valid = '{1'b0, 1'b0};
    for (int j = 0; j < MAX_CYCLES; j++) begin
      for (int p = 0; p < 2; p++) begin
        plan_valid[p][j] = 1'b0;
        plan_fine[p][j] = 6'(pick(64));
        plan_polarity[p][j] = pick(2) == 1;
        if (j >= 2 && j <= last && (p == 0 || pin1_used)) begin
          plan_valid[p][j] = pick(100) < density || j >= dense_from;
          if (plan_valid[p][j]) begin
            plan_polarity[p][j] = pick(10) == 0 ? last_polarity[p] : !last_polarity[p];
            last_polarity[p] = plan_polarity[p][j];
          end
        end
      end
    end

    for (int j = 0; j <= last; j++) begin
      for (int p = 0; p < 2; p++) begin
        if (plan_valid[p][j]) begin
          item.time_ps = edge_time(anchor_ps, j, plan_fine[p][j]);
          item.pin = 1'(p);
          item.polarity = plan_polarity[p][j];
          minimum = p == 0 ? WIDTH_MIN0_VALUE : WIDTH_MIN1_VALUE;
          maximum = p == 0 ? WIDTH_MAX0_VALUE : WIDTH_MAX1_VALUE;
          item.width = 2'b00;
          if (previous_valid[p] && previous_polarity[p] != item.polarity) begin
            width = item.time_ps - previous_time[p];
            item.width[1] = maximum != 0 && width > longint'(maximum);
            item.width[0] = minimum != 0 && width < longint'(minimum);
          end
          previous_valid[p] = 1'b1;
          previous_polarity[p] = item.polarity;
          previous_time[p] = item.time_ps;
          run_edges.push_back(item);
        end
      end
    end

    run_edges.sort(x) with ({x.time_ps, 63'(x.pin)});
    foreach (run_edges[i]) begin
      expected[expected_count] = run_edges[i];
      expected_count++;
      latest_planned = run_edges[i].time_ps;
    end
  endtask

  // front end
  // The word of pin 0 for a cycle changes 1.0 to 4.5 ns after the rising edge
  // that starts the cycle, and the word of pin 1 as long after the falling
  // edge. The marker cycle starts at the third rising edge after a restart.
  // Words without an edge carry noise in their other bits.
  bit      capture_started;

  task automatic word(int p, int j);
    if (j >= 0 && j < MAX_CYCLES && plan_valid[p][j])
      cap_data = {1'b1, plan_polarity[p][j], plan_fine[p][j]};
    else
      cap_data = {1'b0, 7'(pick(128))};
  endtask

  /* verilator lint_off ZERODLY */
  task automatic run_capture(int edges_total);
    real delay;
    capture_started = 1'b0;
    for (int e = 1; e <= edges_total; e++) begin
      cap_clk = 1'b1;
      if (e == 1)
        capture_started = 1'b1;
      delay = 1.0 + real'(pick(35)) / 10.0;
      #(delay);
      word(0, e - 3);
      #(CAPTURE_HALF_NS - delay);
      cap_clk = 1'b0;
      delay = 1.0 + real'(pick(35)) / 10.0;
      #(delay);
      word(1, e - 3);
      #(CAPTURE_HALF_NS - delay);
    end
  endtask
  /* verilator lint_on ZERODLY */

  // top stand-in: buffer, credits and edge checks
  int      outstanding;
  bit      credits_open;
  longint  latest_received;
  bit      watermark_checked;
  logic [TIME_BITS-1:0] watermark_floor;
  bit      watermark_floor_valid;
  int      watermark_wait;

  // Credits are driven from the falling edge, so that the partition's gated
  // clock never races the bench for them.
  bit      credit_next;

  always @(negedge core_clk) begin
    ev_credit = credit_next;
    credit_next = 1'b0;
  end

  always @(posedge core_clk) begin
    if (!grp_rst_n) begin
      outstanding = 0;
    end else begin
      if (ev_valid === 1'b1) begin
        if (outstanding >= CREDITS)
          fail("edge sent without a credit");
        outstanding++;
        if (received_count >= expected_count) begin
          fail($sformatf("unexpected edge: pin %0d polarity %0d time %0d", ev_pin, ev_pol, ev_time));
        end else begin
          check_edge(expected[received_count]);
          latest_received = expected[received_count].time_ps;
        end
        received_count++;
        if (watermark_floor_valid && time_before(ev_time, watermark_floor))
          fail($sformatf("edge at %0d is below the watermark %0d given before it", ev_time, watermark_floor));
      end
      if (credits_open && outstanding > 0 && pick(10) < 7) begin
        credit_next = 1'b1;
        outstanding--;
      end
    end

    // watermark, once it counts again after a restart from the gated state
    if (watermark_wait > 0) begin
      watermark_wait--;
    end else if (watermark_checked) begin
      if (!watermark_floor_valid || time_before(watermark_floor, wm_time))
        watermark_floor <= wm_time;
      watermark_floor_valid <= 1'b1;
    end
  end

  task automatic check_edge(edge_record item);
    if (ev_time !== to_chip(item.time_ps) || ev_pin !== item.pin || ev_pol !== item.polarity || ev_width !== item.width) begin
      fail($sformatf("edge %0d: pin %0d polarity %0d time %0d width %b; expected pin %0d polarity %0d time %0d width %b (%0d ps off)",
                     received_count, ev_pin, ev_pol, ev_time, ev_width, item.pin, item.polarity, to_chip(item.time_ps), item.width,
                     longint'(signed'(ev_time - to_chip(item.time_ps)))));
    end
  endtask

  // configuration port
  task automatic cfg_access(bit write, logic [9:0] address, logic [31:0] data, output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge core_clk);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge core_clk);
    cfg_req = 1'b0;
    waited = 1;
    while (cfg_ack !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > 32) begin
        fail($sformatf("no cfg_ack within 32 core cycles at address %h", address));
        break;
      end
    end
    read_data = cfg_rdata;
    error = cfg_err;
  endtask

  task automatic cfg_write(logic [9:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    cfg_access(1'b1, address, data, ignored, error);
    if (error !== 1'b0)
      fail($sformatf("write of %h returned cfg_err", address));
  endtask

  task automatic cfg_expect(logic [9:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    logic error;
    cfg_access(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0 || data !== value)
      fail($sformatf("%s reads %h (error %b), expected %h", what, data, error, value));
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_edges(int count, int limit);
    int waited;
    waited = 0;
    while (received_count < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (received_count < count)
      fail($sformatf("%0d of %0d edges received after %0d core cycles", received_count, count, limit));
  endtask

  // stop, as the top sequences it
  // The top sees the stop 5 core cycles after the last toggle, asserts the
  // capture reset and releases it while the clock is still stopped. With
  // gate set it waits for drained and closes the group's clock gate.
  task automatic stop(bit gate, int stop_cycles);
    int waited;
    core_cycles(7);
    @(negedge core_clk);
    cap_rst_n = 1'b0;
    core_cycles(10);
    @(negedge core_clk);
    cap_rst_n = 1'b1;
    if (gate) begin
      waited = 0;
      while (drained !== 1'b1 && waited < 4000) begin
        @(posedge core_clk);
        waited++;
      end
      if (drained !== 1'b1)
        fail("drained not reported after the stop");
      if (received_count != expected_count)
        fail($sformatf("drained with %0d of %0d edges sent", received_count, expected_count));
      core_cycles(2);
      @(negedge core_clk);
      core_clk_en = 1'b0;
      core_cycles(stop_cycles);
    end else begin
      core_cycles(stop_cycles - 17);
    end
  endtask

  // top stand-in: anchor queue
  // Each start's proposal waits under the number that its marker will carry,
  // one more than the count of markers written three core cycles after the
  // start is seen, and replaces the newest entry when that entry already has
  // the number. An entry appended to an empty queue serves the markers from
  // the one after the marker last taken. Each decision that the partition
  // reports moves the head on. The head is driven from the falling edge,
  // like the credits.
  logic [TIME_BITS-1:0]  queue_proposal[$];
  logic [2:0]            queue_last[$];
  logic [2:0]            last_taken;
  int                    decisions;

  function automatic logic [2:0] gray_to_binary(logic [2:0] gray);
    return {gray[2], ^gray[2:1], ^gray};
  endfunction

  // A push is made in its own process, which keeps the code of each call of
  // restart short, since Verilator loses a fork's join state where it splits
  // a long initial block.
  longint      push_value;
  logic [2:0]  push_number;
  event        push_request;

  always @(push_request) begin
    if (queue_last.size() != 0 && queue_last[$] == push_number) begin
      queue_proposal[$] = to_chip(push_value);
    end else begin
      if (queue_last.size() == 0)
        anchor_number = last_taken + 3'd1;
      queue_proposal.push_back(to_chip(push_value));
      queue_last.push_back(push_number);
    end
    anchor_time = queue_proposal[0];
  end

  // The top may move its head any number of cycles after a report, so the
  // stand-in takes TAKE_LATENCY core cycles, more than the top's own path.
  localparam int TAKE_LATENCY = 8;

  int  take_countdowns[$];

  always @(negedge core_clk) begin
    foreach (take_countdowns[i])
      take_countdowns[i]--;
    if (anchor_taken === 1'b1)
      take_countdowns.push_back(TAKE_LATENCY);
    if (take_countdowns.size() != 0 && take_countdowns[0] == 0) begin
      void'(take_countdowns.pop_front());
      decisions++;
      if (queue_last.size() == 0) begin
        fail("decision reported with no proposal queued");
      end else begin
        last_taken = anchor_number;
        if (anchor_number == queue_last[0]) begin
          void'(queue_proposal.pop_front());
          void'(queue_last.pop_front());
        end
        if (queue_proposal.size() != 0) begin
          anchor_number = anchor_number + 3'd1;
          anchor_time = queue_proposal[0];
        end
      end
    end
  end

  // restart: the top sees the first toggle, opens the clock gate and queues
  // its proposal before the marker reaches the normalizers
  bit          credits_held;
  logic [2:0]  start_number;

  task automatic restart(longint proposal, bit gated, int edges_total);
    fork
      run_capture(edges_total);
      begin
        wait (capture_started);
        core_cycles(3);
        start_number = gray_to_binary(marker_gray) + 3'd1;
        @(negedge core_clk);
        core_clk_en = 1'b1;
        core_cycles(3);
        @(negedge core_clk);
        push_value = proposal;
        push_number = start_number;
        -> push_request;
        credits_open = !credits_held;
        if (gated) begin
          watermark_floor_valid = 1'b0;
          watermark_wait = 64;
        end
      end
    join
  endtask

  task automatic check_anchor(longint anchor_ps);
    logic [TIME_BITS-1:0] value;
    value = to_chip(anchor_ps);
    wait_edges(run_first_edge + 1, 400);
    cfg_expect(GROUP_ANCHOR_LO, value[31:0], "ANCHOR_LO");
    cfg_expect(GROUP_ANCHOR_HI, {24'd0, value[39:32]}, "ANCHOR_HI");
    $display("%s: anchor %0d, proposal %0d, %0d edges planned", case_name, value, anchor_time, expected_count - run_first_edge);
  endtask

  // one run of a gated group restarted with this proposal
  task automatic gated_run(string name, longint proposal, int density, bit pin1_used);
    case_name = name;
    plan_run(proposal, 60, density, MAX_CYCLES, pin1_used);
    restart(proposal, 1'b1, 70);
    check_anchor(proposal);
  endtask

  longint proposal;
  longint old_latest;
  logic [2:0] gray_before;

  // last planned cycle after the marker cycle, and capture cycles, of the
  // runs inside one drain, the second without an edge
  int drain_last[3] = '{12, 1, 3};
  int drain_cycles[3] = '{20, 12, 20};

  initial begin
    errors = 0;
    noise = 32'h2F6E_2B17;
    cap_clk = 1'b0;
    cap_data = 8'h00;
    core_clk_en = 1'b1;
    cfg_rst_n = 1'b0;
    grp_rst_n = 1'b0;
    cap_rst_n = 1'b0;
    anchor_time = '0;
    anchor_number = '0;
    last_taken = '0;
    decisions = 0;
    credits_held = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    expected_count = 0;
    received_count = 0;
    latest_received = 0;
    latest_planned = 0;
    last_polarity = '{1'b0, 1'b0};
    credits_open = 1'b1;
    credit_next = 1'b0;
    ev_credit = 1'b0;
    outstanding = 0;
    watermark_checked = 1'b0;
    watermark_floor = '0;
    watermark_floor_valid = 1'b0;
    watermark_wait = 0;
    case_name = "reset";
    core_cycles(12);
    @(negedge core_clk);
    cfg_rst_n = 1'b1;
    core_cycles(4);

    // registers
    case_name = "registers";
    cfg_write(GROUP_PERIOD, {8'd0, PERIOD_VALUE});
    cfg_write(GROUP_BIN, {8'd0, BIN_VALUE});
    cfg_write(GROUP_WIDTH_MIN0, WIDTH_MIN0_VALUE);
    cfg_write(GROUP_WIDTH_MAX0, WIDTH_MAX0_VALUE);
    cfg_write(GROUP_WIDTH_MIN1, WIDTH_MIN1_VALUE);
    cfg_write(GROUP_WIDTH_MAX1, WIDTH_MAX1_VALUE);
    cfg_expect(GROUP_PERIOD, {8'd0, PERIOD_VALUE}, "PERIOD");
    cfg_expect(GROUP_WIDTH_MAX0, WIDTH_MAX0_VALUE, "WIDTH_MAX0");
    @(negedge core_clk);
    grp_rst_n = 1'b1;
    core_cycles(4);
    @(negedge core_clk);
    cap_rst_n = 1'b1;
    core_cycles(20);
    watermark_checked = 1'b1;
    watermark_wait = 64;

    // first start, 5 us before the 40-bit wrap
    proposal = TIME_MODULUS - 5_000_000;
    gated_run("start", proposal, 40, 1'b1);
    stop(1'b1, 40);

    // restarts after 0.6 s and 0.3 s of stop, each drained and gated
    // After 0.6 s the old edges compare as later than the new proposal, since
    // 0.6 s is more than 2^39 ps.
    proposal = latest_planned + 600 * MS_PS;
    gated_run("restart after 0.6 s, gated", proposal, 40, 1'b1);
    stop(1'b1, 40);

    proposal = latest_planned + 300 * MS_PS;
    gated_run("restart after 0.3 s, gated", proposal, 40, 1'b1);
    stop(1'b1, 40);

    // short stop with edges still inside the partition
    // The run ends with an edge on both pins in every cycle, and the top stops
    // returning credits near its end. The top then proposes its latest
    // received edge plus 1 ps, and the partition must take its own latest
    // edge plus 1 ps.
    proposal = latest_planned + 2 * MS_PS;
    case_name = "run before a short stop";
    plan_run(proposal, 80, 40, 66, 1'b1);
    fork
      restart(proposal, 1'b1, 90);
      begin
        wait (capture_started);
        #(77 * 2 * CAPTURE_HALF_NS);
        credits_open = 1'b0;
      end
    join
    check_anchor(proposal);
    credits_open = 1'b0;
    old_latest = latest_planned;
    stop(1'b0, 40);
    if (latest_received >= old_latest)
      fail("bench: every edge left before the short stop");
    proposal = latest_received + 1;
    case_name = "restart after a short stop, group ahead";
    plan_run(old_latest + 1, 60, 40, MAX_CYCLES, 1'b1);
    restart(proposal, 1'b0, 70);
    check_anchor(old_latest + 1);
    stop(1'b1, 40);

    // restarts after 0.9 s and 1.2 s, pin 1 silent in the second
    proposal = latest_planned + 900 * MS_PS;
    gated_run("restart after 0.9 s, gated", proposal, 50, 1'b1);
    stop(1'b1, 40);

    proposal = latest_planned + 1200 * MS_PS;
    gated_run("restart after 1.2 s, gated, pin 1 silent", proposal, 50, 1'b0);

    // short stop with the proposal ahead of the group
    core_cycles(2);
    stop(1'b0, 40);
    proposal = latest_planned + 20_000_000;
    case_name = "restart after a short stop, proposal ahead";
    plan_run(proposal, 60, 40, MAX_CYCLES, 1'b1);
    restart(proposal, 1'b0, 70);
    check_anchor(proposal);
    stop(1'b1, 40);

    // The queue cases run in their own initial block, which keeps this one
    // short enough for Verilator.
    -> queue_cases_start;
    @(queue_cases_done);

    case_name = "end";
    if (st_overflow !== 2'b00)
      fail($sformatf("FIFO overflow reported (%b)", st_overflow));
    if (received_count != expected_count)
      fail($sformatf("%0d of %0d edges received", received_count, expected_count));
    if (expected_count < 200)
      fail($sformatf("only %0d edges planned", expected_count));

    $display("tia_group: %0d edges in 14 runs, %0d decisions, ANCHOR checked at each start", received_count, decisions);
    if (errors == 0) begin
      $display("UNIT PASS tia_group");
      $finish;
    end else begin
      $fatal(1, "UNIT FAIL tia_group: %0d errors", errors);
    end
  end

  event queue_cases_start;
  event queue_cases_done;

  initial begin
    @(queue_cases_start);

    // a start whose run is too short to write a marker
    // Two capture edges do not release the capture reset, so the count on
    // marker_gray stays, and the next restart queues its proposal under the
    // same number, in place of the short run's.
    case_name = "run of two capture edges";
    gray_before = marker_gray;
    restart(latest_planned + 5 * MS_PS, 1'b1, 2);
    stop(1'b0, 40);
    if (marker_gray !== gray_before)
      fail("a run of two capture edges wrote a marker");
    proposal = latest_planned + 10 * MS_PS;
    case_name = "restart after a run without a marker";
    plan_run(proposal, 60, 40, MAX_CYCLES, 1'b1);
    restart(proposal, 1'b0, 70);
    check_anchor(proposal);
    stop(1'b1, 40);

    // three restarts inside one drain
    // The run before them ends with an edge on both pins in every cycle while
    // the top returns no credits, so every restart marker waits behind it in
    // the FIFOs. Then the group stops for 40 core cycles, runs 20 capture
    // cycles with an edge in the 15th, stops, runs 12 capture cycles without
    // an edge, stops, and runs again with an edge in the 6th. Each run must
    // be timed with its own proposal, and the third marker, right behind the
    // second, must wait until the head has moved on.
    proposal = latest_planned + 2 * MS_PS;
    case_name = "run before three restarts";
    plan_run(proposal, 80, 40, 40, 1'b1);
    fork
      restart(proposal, 1'b1, 90);
      begin
        wait (capture_started);
        #(60 * 2 * CAPTURE_HALF_NS);
        credits_held = 1'b1;
        credits_open = 1'b0;
      end
    join
    check_anchor(proposal);

    for (int r = 0; r < 3; r++) begin
      stop(1'b0, 40);
      proposal = latest_planned + longint'(r + 1) * 20_000_000;
      case_name = $sformatf("restart %0d inside a drain", r + 1);
      plan_run(proposal, drain_last[r], 0, drain_last[r], 1'b1);
      restart(proposal, 1'b0, drain_cycles[r]);
    end
    if (queue_last.size() != 3)
      fail($sformatf("bench: %0d restarts queued, not 3", queue_last.size()));
    core_cycles(20);
    credits_held = 1'b0;
    credits_open = 1'b1;
    wait_edges(expected_count, 4000);
    core_cycles(20);
    cfg_expect(GROUP_ANCHOR_LO, 32'(to_chip(proposal)), "ANCHOR_LO after the drain");
    if (queue_last.size() != 0)
      fail($sformatf("%0d proposals left in the queue after the drain", queue_last.size()));
    stop(1'b1, 40);

    -> queue_cases_done;
  end

  initial begin
    #200us;
    $fatal(1, "UNIT FAIL tia_group: time-out");
  end

endmodule
