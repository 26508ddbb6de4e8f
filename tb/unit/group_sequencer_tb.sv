`timescale 1ns/1ps

// Unit bench of group_sequencer: the anchor proposed at starts and restarts,
// after short stops and after stops of 0.3 to 1.2 s that the chip time jumps
// across, and the anchor queue that the partition's decisions move on, with
// stand-ins for the top's merge and the partition.
module group_sequencer_tb;
  import tia_pkg::*;

  localparam longint TIME_MODULUS = 64'd1 << TIME_BITS;
  localparam longint EXPIRY_PS = 64'd1 << 38;
  localparam longint CHIP_STEP_PS = 7272;
  localparam longint CAPTURE_PERIOD_PS = 20000;
  localparam longint MS_PS = 1_000_000_000;

  // The capture side is out of reset and at its marker cycle within four
  // capture cycles of the first capture edge, and the sequencer sees that edge
  // within one more core cycle, so the chip-time term may lie this far after
  // chip time at the first edge. The align run holds it to one core cycle
  // around chip time at the start of the marker cycle.
  localparam longint RESTART_REACH_PS = 4 * CAPTURE_PERIOD_PS + CHIP_STEP_PS;

  // The capture reset lasts at least this many core cycles.
  localparam int CAPTURE_RESET_MINIMUM = 8;

  // The partition stand-in reports drained this many core cycles after its
  // capture clock stops, once the top holds none of its edges.
  localparam int DRAIN_CYCLES = 24;

  logic                  core_clk;
  logic                  rst_n;
  logic                  cap_toggle;
  logic                  drained;
  logic [2:0]            marker_gray;
  logic                  anchor_taken;
  logic                  group_enable;
  logic [31:0]           offset;
  logic [TIME_BITS-1:0]  chip_time;
  logic                  queue_empty;
  logic                  last_valid;
  logic [TIME_BITS-1:0]  last_time;
  logic                  bound_valid;
  logic [TIME_BITS-1:0]  bound_time;
  logic                  cap_rst_n;
  logic                  grp_rst_n;
  logic                  core_clk_en;
  logic [TIME_BITS-1:0]  anchor_time;
  logic [2:0]            anchor_number;
  logic                  wm_include;
  logic                  bound_cap;
  logic                  hold;
  logic                  flush;
  logic                  running;
  logic                  drained_seen;
  logic [7:0]            restart_count;
  logic [TIME_BITS-1:0]  proposal_time;
  logic                  anchor_overrun;

  group_sequencer dut (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .cap_toggle(cap_toggle),
    .drained(drained),
    .marker_gray(marker_gray),
    .anchor_taken(anchor_taken),
    .group_enable(group_enable),
    .offset(offset),
    .chip_time(chip_time),
    .queue_empty(queue_empty),
    .last_valid(last_valid),
    .last_time(last_time),
    .bound_valid(bound_valid),
    .bound_time(bound_time),
    .cap_rst_n(cap_rst_n),
    .grp_rst_n(grp_rst_n),
    .core_clk_en(core_clk_en),
    .anchor_time(anchor_time),
    .anchor_number(anchor_number),
    .wm_include(wm_include),
    .bound_cap(bound_cap),
    .hold(hold),
    .flush(flush),
    .running(running),
    .drained_seen(drained_seen),
    .restart_count(restart_count),
    .proposal_time(proposal_time),
    .anchor_overrun(anchor_overrun)
  );

  int     errors;
  int     restarts_checked;
  string  case_name;

  function automatic logic [TIME_BITS-1:0] to_chip(longint value);
    longint folded;
    folded = value % TIME_MODULUS;
    if (folded < 0)
      folded += TIME_MODULUS;
    return TIME_BITS'(folded);
  endfunction

  // the unwrapped time nearest to a reference that has these 40 bits
  function automatic longint unwrap(logic [TIME_BITS-1:0] value, longint reference);
    logic [TIME_BITS-1:0] difference;
    difference = value - to_chip(reference);
    return reference + longint'(signed'(difference));
  endfunction

  function automatic longint later(longint a, longint b);
    return a > b ? a : b;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.3f ns in %s: %s", $realtime, case_name, message);
  endtask

  // core clock and chip time
  // Chip time advances by CHIP_STEP each core cycle. A stop of a second is
  // not simulated cycle by cycle: while the group is stopped and gated, the
  // bench adds the rest of the stop to chip time in one cycle.
  longint chip_now;
  longint chip_jump;
  realtime core_edge_at;

  initial begin
    core_clk = 1'b0;
    forever #3.636 core_clk = !core_clk;
  end

  always @(posedge core_clk) begin
    chip_now <= chip_now + CHIP_STEP_PS + chip_jump;
    chip_jump <= 0;
    core_edge_at <= $realtime;
  end

  assign chip_time = to_chip(chip_now);

  function automatic longint chip_at_now();
    return chip_now + longint'(($realtime - core_edge_at) * 1000.0);
  endfunction

  // capture clock and its side of the partition
  // The toggle flips at every rising edge once the capture side is out of the
  // chip reset, and only the chip reset clears it. Both capture-side resets
  // are asserted at once and released at the third rising edge, through two
  // synchronizer stages and one register stage. The marker cycle k0 starts at
  // the edge that releases the capture reset. The first edge of each start
  // lies 2.9 ns later against the core clock than the one before, modulo the
  // core period.
  localparam real CAPTURE_PERIOD_NS = 20.0;

  bit      capture_running;
  int      start_phase;
  bit      first_edge_seen;
  longint  first_edge_chip;
  bit      first_toggle_seen;
  int      edges_since_start;
  bit      marker_seen;
  longint  marker_chip;
  int      marker_edge;
  logic [2:0]  chip_side_stages;
  logic [2:0]  capture_stages;

  // Both markers of a start carry the count of markers written, after it
  // has moved on, and the count leaves on marker_gray as a Gray code.
  int      markers_written;
  int      marker_numbers[$];
  longint  marker_written_at[$];
  longint  core_cycle;

  task automatic write_marker();
    logic [2:0] number;
    markers_written++;
    number = 3'(markers_written % 8);
    marker_numbers.push_back(int'(number));
    marker_written_at.push_back(core_cycle);
    marker_gray = number ^ (number >> 1);
  endtask

  initial begin
    forever begin
      @(rst_n or cap_rst_n);
      if (rst_n !== 1'b1) begin
        chip_side_stages = '0;
        cap_toggle = 1'b0;
        markers_written = 0;
        marker_gray = '0;
      end
      if (rst_n !== 1'b1 || cap_rst_n !== 1'b1)
        capture_stages = '0;
    end
  end

  task automatic capture_rising_edge();
    edges_since_start++;
    if (chip_side_stages[2]) begin
      cap_toggle = !cap_toggle;
      first_toggle_seen = 1'b1;
    end
    if (!first_edge_seen) begin
      first_edge_seen = 1'b1;
      first_edge_chip = chip_at_now();
    end
    if (capture_stages == 3'b011) begin
      marker_seen = 1'b1;
      marker_chip = chip_at_now();
      marker_edge = edges_since_start;
      write_marker();
    end

    if (rst_n === 1'b1)
      chip_side_stages = {chip_side_stages[1:0], 1'b1};
    if (rst_n === 1'b1 && cap_rst_n === 1'b1)
      capture_stages = {capture_stages[1:0], 1'b1};
  endtask

  initial begin
    cap_toggle = 1'b0;
    capture_running = 1'b0;
    start_phase = 0;
    chip_side_stages = '0;
    capture_stages = '0;
    forever begin
      wait (capture_running);
      case (start_phase)
        0: #10.0;
        1: #12.9;
        2: #15.8;
        3: #11.428;
        default: #14.328;
      endcase
      edges_since_start = 0;
      while (capture_running) begin
        capture_rising_edge();
        #(CAPTURE_PERIOD_NS);
      end
      start_phase = (start_phase + 1) % 5;
    end
  end

  // group time and edges of the partition stand-in
  // The group's time runs at chip time plus a lead (its drift). While its
  // capture clock runs, it sends an edge every four core cycles, 200 ns
  // behind its time. From a stop until the restarted group has taken its
  // anchor it sends nothing.
  longint  group_lead;
  longint  queue[$];
  bit      sending;
  bit      paused;
  bit      release_allowed;
  bit      partition_holding;
  bit      partition_quiet;
  int      send_phase;

  // merge stand-in, with the merge's one-cycle registers
  // The bound is the latest of the group's edges waiting in the top, valid
  // only while one waits. Without one, bound_time keeps the last edge that
  // waited, which after a long stop can alias ahead of chip time, so a
  // sequencer that takes it without bound_valid is caught.
  bit      released_any;
  longint  last_unwrapped;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      queue.delete();
      released_any <= 1'b0;
      last_unwrapped <= 0;
      last_valid <= 1'b0;
      last_time <= '0;
      bound_valid <= 1'b0;
      bound_time <= '0;
      send_phase <= 0;
    end else begin
      if (capture_running && running && !paused) begin
        send_phase <= (send_phase + 1) % 4;
        if (send_phase == 0 && sending)
          queue.push_back(chip_now + group_lead - 200_000);
      end

      if (release_allowed && !hold && !flush && queue.size() != 0) begin
        last_unwrapped <= queue[0];
        last_time <= to_chip(queue[0]);
        released_any <= 1'b1;
        void'(queue.pop_front());
      end
      if (flush)
        queue.delete();

      last_valid <= released_any && (chip_now - last_unwrapped) < EXPIRY_PS;
      bound_valid <= queue.size() != 0;
      if (queue.size() != 0)
        bound_time <= to_chip(queue[$]);
    end
  end

  assign queue_empty = queue.size() == 0;

  // queue reference
  // The queue as the specification gives it, fed with the sequencer's own
  // proposal at each push. The push takes one more than the count of markers
  // written, as the sequencer sees it through its synchronizer, taken while
  // the capture side can write no marker: the clock seen stopped or the
  // capture reset held. A decision report is applied before a push in the
  // same cycle. Its head must be on anchor_time and anchor_number in every
  // cycle.
  localparam int QUEUE_DEPTH = 4;

  int                    model_count;
  logic [TIME_BITS-1:0]  model_proposal[QUEUE_DEPTH];
  logic [2:0]            model_last[QUEUE_DEPTH];
  logic [2:0]            model_head;
  bit                    model_overrun;
  bit                    model_taken_seen;
  bit                    model_pushed;
  logic [2:0]            model_seen[3];
  logic [2:0]            model_number;
  bit                    take_push_met;

  // partition stand-in for the anchor decisions
  // The first marker in the list is decided once decide_delay core cycles
  // have passed since it was written, when its number is the head number and
  // no decision is being reported. The decision is reported take_delay core
  // cycles later. With take_on_start set, the head marker is decided in the
  // cycle after a restart is first seen, so that the report meets the push.
  bit                    decide_enabled;
  int                    decide_delay;
  int                    take_delay;
  int                    take_countdown;
  bit                    take_on_start;
  bit                    running_last;
  logic [TIME_BITS-1:0]  decided_proposals[$];
  int                    decided_numbers[$];

  assign drained = partition_quiet && !partition_holding && queue.size() == 0
                 && marker_numbers.size() == 0 && take_countdown == 0 && !anchor_taken;

  task automatic decide_head();
    if (model_count == 0)
      $fatal(1, "UNIT FAIL group_sequencer at %0.3f ns in %s: marker %0d decided with no proposal queued",
             $realtime, case_name, marker_numbers[0]);
    if (int'(anchor_number) != marker_numbers[0])
      fail($sformatf("marker %0d decided against head number %0d", marker_numbers[0], anchor_number));
    decided_proposals.push_back(anchor_time);
    decided_numbers.push_back(marker_numbers[0]);
    void'(marker_numbers.pop_front());
    void'(marker_written_at.pop_front());
  endtask

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    running_last <= running;
    if (!rst_n) begin
      marker_numbers.delete();
      marker_written_at.delete();
      take_countdown <= 0;
      anchor_taken <= 1'b0;
    end else begin
      anchor_taken <= 1'b0;
      if (take_countdown > 0) begin
        take_countdown <= take_countdown - 1;
        if (take_countdown == 1)
          anchor_taken <= 1'b1;
      end else if (!anchor_taken) begin
        if (take_on_start && running && !running_last && marker_numbers.size() != 0) begin
          decide_head();
          take_on_start = 1'b0;
          take_countdown <= 4;
        end else if (decide_enabled && marker_numbers.size() != 0 && int'(anchor_number) == marker_numbers[0]
                     && core_cycle - marker_written_at[0] >= longint'(decide_delay)) begin
          decide_head();
          take_countdown <= take_delay;
        end
      end
    end
  end

  task automatic model_take();
    logic [2:0] head;
    if (model_count == 0)
      return;
    head = model_head;
    model_head = model_head + 3'd1;
    if (head == model_last[0]) begin
      for (int i = 0; i < model_count - 1; i++) begin
        model_proposal[i] = model_proposal[i + 1];
        model_last[i] = model_last[i + 1];
      end
      model_count--;
      if (model_count == 0)
        model_head = head;
    end
  endtask

  task automatic model_push(logic [TIME_BITS-1:0] value, logic [2:0] number);
    if (model_count != 0 && model_last[model_count - 1] == number) begin
      model_proposal[model_count - 1] = value;
    end else if (model_count == QUEUE_DEPTH) begin
      model_proposal[QUEUE_DEPTH - 1] = value;
      model_last[QUEUE_DEPTH - 1] = number;
      model_overrun = 1'b1;
    end else begin
      if (model_count == 0)
        model_head = number;
      model_proposal[model_count] = value;
      model_last[model_count] = number;
      model_count++;
    end
  endtask

  always @(posedge core_clk) begin
    if (!rst_n) begin
      model_count = 0;
      model_head = 3'd0;
      model_overrun = 1'b0;
      model_taken_seen = 1'b0;
      model_pushed = 1'b0;
      model_seen = '{3'd0, 3'd0, 3'd0};
      model_number = 3'd1;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        model_proposal[i] = '0;
        model_last[i] = '0;
      end
    end else begin
      if (!grp_rst_n) begin
        model_count = 0;
      end else begin
        if (model_taken_seen)
          model_take();
        if (dut.push) begin
          if (model_taken_seen)
            take_push_met = 1'b1;
          model_push(dut.proposal_time, model_pushed ? model_number : 3'd1);
          model_pushed = 1'b1;
        end
      end
      if (!running || !cap_rst_n)
        model_number = model_seen[2] + 3'd1;
      model_taken_seen = anchor_taken;
      model_seen[2] = model_seen[1];
      model_seen[1] = model_seen[0];
      model_seen[0] = 3'(markers_written % 8);
    end
  end

  always @(negedge core_clk) begin
    if (rst_n === 1'b1) begin
      if (anchor_time !== model_proposal[0] || anchor_number !== model_head || anchor_overrun !== model_overrun)
        $fatal(1, "UNIT FAIL group_sequencer at %0.3f ns in %s: head %0d number %0d overrun %b, expected %0d number %0d overrun %b",
               $realtime, case_name, anchor_time, anchor_number, anchor_overrun, model_proposal[0], model_head, model_overrun);
    end
  end

  // hold pulses and stop sequencing
  int  hold_cycles;
  int  hold_pulses;
  int  reset_cycles;
  int  reset_pulses;
  bit  gated_seen;

  always @(posedge core_clk) begin
    if (rst_n) begin
      if (hold) begin
        hold_cycles++;
      end else if (hold_cycles != 0) begin
        if (hold_cycles != 6)
          fail($sformatf("the merge was held for %0d core cycles at a start, not 6", hold_cycles));
        hold_pulses++;
        hold_cycles = 0;
      end

      if (!cap_rst_n) begin
        reset_cycles++;
      end else if (reset_cycles != 0) begin
        if (reset_cycles < CAPTURE_RESET_MINIMUM && group_enable)
          fail($sformatf("capture reset of %0d core cycles at a stop, the minimum is %0d", reset_cycles, CAPTURE_RESET_MINIMUM));
        reset_pulses++;
        reset_cycles = 0;
      end

      if (!core_clk_en)
        gated_seen = 1'b1;
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_for(string what, int limit, ref logic signal, input logic value);
    int waited;
    waited = 0;
    while (signal !== value) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s not seen within %0d core cycles", what, limit));
        return;
      end
    end
  endtask

  // stop of the capture clock
  // With gate set, the group drains and is gated before chip time is moved on
  // by the rest of the stop. Otherwise the stop lasts stop_cycles only.
  task automatic stop(longint stop_ps, bit gate, int stop_cycles = 40);
    int  reset_before;
    capture_running = 1'b0;
    paused = 1'b1;
    #0.1;
    wait_for("stop detected", 12, running, 1'b0);
    reset_before = reset_pulses;

    if (gate) begin
      release_allowed = 1'b1;
      core_cycles(DRAIN_CYCLES);
      partition_quiet = 1'b1;
      wait_for("clock gate closed after drained", 8, core_clk_en, 1'b0);
      core_cycles(4);
      if (wm_include !== 1'b0)
        fail("the watermark still bounds the merge while the group is gated");
      if (bound_valid !== 1'b0)
        fail("the frozen bound is still given to the anchor after the group drained");
      core_cycles(10);
      chip_jump = stop_ps - 64'(DRAIN_CYCLES + 40) * CHIP_STEP_PS;
      core_cycles(20);
    end else begin
      core_cycles(stop_cycles - 8);
      if (core_clk_en !== 1'b1)
        fail("the clock gate closed while the group was not drained");
    end

    if (reset_pulses == reset_before && reset_cycles == 0)
      fail("no capture reset at the stop");
    if (cap_rst_n !== 1'b1)
      fail("the capture reset is not released while the capture clock is stopped");
  endtask

  // proposal check
  // The proposal must lie in [low, high] in unwrapped time. The chip-time
  // term may lie from one core cycle before the reference to the reach after
  // it, and both ends are then raised to any other term that applies.
  bit  align_run;

  task automatic check_proposal(string name, longint chip_reference, longint extra_term, bit extra_valid);
    longint  chip_term;
    longint  chip_low;
    longint  chip_high;
    longint  low;
    longint  high;
    longint  proposal;
    chip_term = chip_reference + longint'(signed'(offset));
    chip_low = chip_term - CHIP_STEP_PS;
    chip_high = chip_term + (align_run ? CHIP_STEP_PS : RESTART_REACH_PS);
    low = extra_valid ? later(chip_low, extra_term) : chip_low;
    high = extra_valid ? later(chip_high, extra_term) : chip_high;
    proposal = unwrap(proposal_time, low);
    if (proposal < low || proposal > high) begin
      fail($sformatf("proposed anchor %0d ps is %0d ps from the chip-time term; expected %0d to %0d ps",
                     proposal, proposal - chip_term, low - chip_term, high - chip_term));
      proposal = low;
    end else begin
      $display("%s: anchor %0d ps after the chip-time term", name, proposal - chip_term);
    end

    // A wrong proposal is not carried into the next cases.
    group_lead = proposal - chip_now;
    restarts_checked++;
  endtask

  // restart of a stopped capture clock
  task automatic restart(string name, longint extra_term, bit extra_valid, longint new_lead);
    logic [7:0] count_before;
    logic [TIME_BITS-1:0] proposal;
    case_name = name;
    count_before = restart_count;
    first_edge_seen = 1'b0;
    first_toggle_seen = 1'b0;
    marker_seen = 1'b0;
    partition_quiet = 1'b0;
    capture_running = 1'b1;
    wait (first_toggle_seen);
    wait_for("restart detected", 4, running, 1'b1);
    wait_for("merge hold at the restart", 8, hold, 1'b1);
    wait_for("end of the merge hold", 8, hold, 1'b0);
    core_cycles(1);

    // marker cycle
    for (int waited = 0; waited < 12 && !marker_seen; waited++)
      core_cycles(1);
    if (!marker_seen)
      fail("the capture reset is not released after the restart");
    else if (marker_edge != 3)
      fail($sformatf("the marker cycle starts at capture edge %0d, not the third", marker_edge));

    check_proposal(name, align_run && marker_seen ? marker_chip : first_edge_chip, extra_term, extra_valid);
    if (restart_count !== count_before + 8'd1)
      fail($sformatf("RESTART_COUNT went from %0d to %0d", count_before, restart_count));
    if (core_clk_en !== 1'b1 || cap_rst_n !== 1'b1 || grp_rst_n !== 1'b1)
      fail("the restarted group is not out of reset with its clock running");

    proposal = proposal_time;
    group_lead += new_lead;
    paused = 1'b0;
    release_allowed = 1'b1;
    core_cycles(60);
    if (proposal_time !== proposal)
      fail("the proposed anchor changed while the group runs");
  endtask

  // start by the enable bit while the capture clock runs
  task automatic enable_running(string name);
    longint  enabled_at;
    logic [7:0] count_before;
    case_name = name;
    count_before = restart_count;
    enabled_at = chip_now;
    partition_quiet = 1'b0;
    group_enable = 1'b1;
    wait_for("group reset released", 20, grp_rst_n, 1'b1);
    wait_for("merge hold at the start", 20, hold, 1'b1);
    wait_for("end of the merge hold", 8, hold, 1'b0);
    core_cycles(1);
    check_proposal(name, enabled_at, last_unwrapped + 1, last_valid);
    if (restart_count !== count_before + 8'd1)
      fail($sformatf("RESTART_COUNT went from %0d to %0d", count_before, restart_count));
    paused = 1'b0;
    release_allowed = 1'b1;
    core_cycles(60);
  endtask

  // chip reset with the group disabled
  task automatic chip_reset();
    case_name = "chip reset";
    group_enable = 1'b0;
    rst_n = 1'b0;
    core_cycles(10);
    rst_n = 1'b1;
    core_cycles(10);
  endtask

  // disable: drain, group reset, gate, then the rest of the time off
  task automatic disable_group(longint off_ps);
    case_name = "disable";
    paused = 1'b1;
    release_allowed = 1'b1;
    group_enable = 1'b0;
    core_cycles(DRAIN_CYCLES);
    partition_quiet = 1'b1;
    wait_for("group reset of the disabled group", 40, grp_rst_n, 1'b0);
    wait_for("clock gate closed in group reset", 12, core_clk_en, 1'b0);
    core_cycles(4);
    if (bound_valid !== 1'b0 || queue.size() != 0)
      fail("a bound or a waiting edge is left after the group reset");
    chip_jump = off_ps - 64'(DRAIN_CYCLES + 60) * CHIP_STEP_PS;
    core_cycles(20);
  endtask

  // decisions of one case against the proposals that they must use
  task automatic expect_decisions(logic [TIME_BITS-1:0] proposals[$]);
    int waited;
    waited = 0;
    while (decided_proposals.size() < proposals.size() && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    if (decided_proposals.size() != proposals.size()) begin
      fail($sformatf("%0d of %0d markers decided", decided_proposals.size(), proposals.size()));
    end else begin
      foreach (proposals[i]) begin
        if (decided_proposals[i] !== proposals[i])
          fail($sformatf("marker %0d decided with proposal %0d, expected %0d", decided_numbers[i], decided_proposals[i], proposals[i]));
      end
      $display("%s: %0d markers decided, each with its expected proposal", case_name, proposals.size());
    end
    decided_proposals.delete();
    decided_numbers.delete();
  endtask

  // a run of two capture edges, too short for the capture reset to be
  // released, so that its start writes no marker
  task automatic short_run(string name);
    int written_before;
    case_name = name;
    written_before = markers_written;
    partition_quiet = 1'b0;
    first_toggle_seen = 1'b0;
    edges_since_start = 0;
    capture_running = 1'b1;
    wait (edges_since_start == 2);
    capture_running = 1'b0;
    wait_for("start of the short run", 8, running, 1'b1);
    wait_for("merge hold at the short run", 8, hold, 1'b1);
    wait_for("end of the merge hold", 8, hold, 1'b0);
    core_cycles(1);
    stop(0, 1'b0, 40);
    if (markers_written != written_before)
      fail("bench: the short run wrote a marker");
  endtask

  string                 run_name;
  logic [TIME_BITS-1:0]  own[$];
  logic [TIME_BITS-1:0]  short_proposal;
  logic [TIME_BITS-1:0]  queued_proposals[5];
  int                    expected_restarts;

  initial begin
    errors = 0;
    restarts_checked = 0;
    hold_cycles = 0;
    hold_pulses = 0;
    reset_cycles = 0;
    reset_pulses = 0;
    gated_seen = 1'b0;
    align_run = 1'b0;
    chip_now = 0;
    chip_jump = 0;
    core_edge_at = 0;
    group_lead = 0;
    sending = 1'b1;
    paused = 1'b1;
    release_allowed = 1'b1;
    partition_holding = 1'b0;
    partition_quiet = 1'b1;
    first_edge_seen = 1'b1;
    first_edge_chip = 0;
    core_cycle = 0;
    markers_written = 0;
    marker_gray = '0;
    anchor_taken = 1'b0;
    decide_enabled = 1'b1;
    decide_delay = 20;
    take_delay = 3;
    take_countdown = 0;
    take_on_start = 1'b0;
    take_push_met = 1'b0;
    rst_n = 1'b0;
    group_enable = 1'b0;
    offset = 32'd0;
    if (!$value$plusargs("run=%s", run_name))
      run_name = "stops";
    case_name = "reset";
    core_cycles(10);
    rst_n = 1'b1;
    core_cycles(10);
    capture_running = 1'b1;
    core_cycles(40);

    if (run_name == "stops") begin
      enable_running("start");
      core_cycles(200);

      // stops of 0.3, 0.6, 0.9 and 1.2 s, drained and gated in between
      // The group runs 5 us ahead of chip time, so its frozen bound and its
      // last released time lie ahead of chip time when it stops.
      group_lead += 5_000_000;
      core_cycles(100);
      case_name = "stop of 0.3 s";
      stop(300 * MS_PS, 1'b1);
      restart("restart after 0.3 s", 0, 1'b0, 5_000_000);

      offset = 32'(-5000);
      case_name = "stop of 0.6 s";
      stop(600 * MS_PS, 1'b1);
      restart("restart after 0.6 s, OFFSET -5000", 0, 1'b0, 5_000_000);

      offset = 32'd2_000_000;
      case_name = "stop of 0.9 s";
      stop(900 * MS_PS, 1'b1);
      restart("restart after 0.9 s, OFFSET 2000000", 0, 1'b0, 5_000_000);

      offset = 32'h8000_0000;
      case_name = "stop of 1.2 s";
      stop(1200 * MS_PS, 1'b1);
      restart("restart after 1.2 s, OFFSET -2^31", 0, 1'b0, 0);
      offset = 32'd0;

      // stop of 0.2 s: the last released time is still valid but behind
      case_name = "stop of 0.2 s";
      stop(200 * MS_PS, 1'b1);
      restart("restart after 0.2 s", last_unwrapped + 1, last_valid, 5_000_000);

      // short stop, drained and gated: the last released time is ahead
      case_name = "short gated stop";
      core_cycles(40);
      stop(64 * CHIP_STEP_PS + DRAIN_CYCLES * CHIP_STEP_PS + 40 * CHIP_STEP_PS, 1'b1);
      restart("restart after a short gated stop", last_unwrapped + 1, last_valid, 5_000_000);

      // short stop with edges waiting in the top: its latest one is ahead
      case_name = "short stop, edges waiting";
      core_cycles(40);
      release_allowed = 1'b0;
      core_cycles(12);
      stop(0, 1'b0, 40);
      if (queue.size() == 0)
        fail("bench: no edge waits in the top");
      restart("restart with edges waiting in the top", later(queue[$], last_unwrapped) + 1, 1'b1, 0);
      core_cycles(100);

      if (!gated_seen || restarts_checked != 8 || hold_pulses != 8 || reset_pulses < 7) begin
        errors++;
        $display("ERROR: sequence incomplete (%0d proposals checked, %0d holds, %0d capture resets, gated %0d)",
                 restarts_checked, hold_pulses, reset_pulses, gated_seen);
      end

    end else if (run_name == "busy") begin
      // short stop with the partition not drained and no edge waiting in
      // the top. Nothing is sent in the last 100 core cycles before it, so
      // the proposal is the last released time plus 1 ps.
      enable_running("start");
      group_lead += 5_000_000;
      core_cycles(200);
      case_name = "short stop, partition busy";
      sending = 1'b0;
      core_cycles(100);
      partition_holding = 1'b1;
      stop(0, 1'b0, 40);
      restart("restart with the partition busy", last_unwrapped + 1, last_valid, 0);
      partition_holding = 1'b0;
      sending = 1'b1;
      core_cycles(100);

      if (restarts_checked != 2 || hold_pulses != 2) begin
        errors++;
        $display("ERROR: sequence incomplete (%0d proposals checked, %0d holds)", restarts_checked, hold_pulses);
      end

    end else if (run_name == "starts") begin
      // first start 0.6 s after chip reset, with the capture clock running
      case_name = "time off after reset";
      chip_jump = 600 * MS_PS;
      core_cycles(20);
      enable_running("start 0.6 s after chip reset");
      core_cycles(200);

      // enable 0.3 s after a disable, then start the capture clock
      disable_group(300 * MS_PS);
      capture_running = 1'b0;
      core_cycles(20);
      group_enable = 1'b1;
      core_cycles(20);
      restart("capture clock started 0.3 s after a disable", last_unwrapped + 1, last_valid, 0);
      core_cycles(200);

      // enable 0.9 s after a disable, with the capture clock running
      disable_group(900 * MS_PS);
      enable_running("enable 0.9 s after a disable");
      core_cycles(200);

      if (restarts_checked != 3 || hold_pulses != 3) begin
        errors++;
        $display("ERROR: sequence incomplete (%0d proposals checked, %0d holds)", restarts_checked, hold_pulses);
      end

    end else if (run_name == "align") begin
      // The chip-time term against chip time at the start of the marker
      // cycle. After a chip reset the toggle first changes at the fourth
      // capture edge, and after a group reset alone at the first.
      align_run = 1'b1;
      capture_running = 1'b0;
      core_cycles(20);
      chip_reset();
      group_enable = 1'b1;
      core_cycles(20);
      restart("first start after a chip reset", 0, 1'b0, 0);
      core_cycles(200);

      capture_running = 1'b0;
      paused = 1'b1;
      core_cycles(20);
      chip_reset();
      capture_running = 1'b1;
      core_cycles(40);
      capture_running = 1'b0;
      core_cycles(20);
      group_enable = 1'b1;
      core_cycles(20);
      restart("start after enable, the clock having run since the chip reset", 0, 1'b0, 0);
      core_cycles(200);

      disable_group(40 * MS_PS);
      capture_running = 1'b0;
      core_cycles(20);
      group_enable = 1'b1;
      core_cycles(20);
      restart("start of the capture clock after a disable", 0, 1'b0, 0);
      core_cycles(200);

      stop(40 * MS_PS, 1'b1);
      restart("restart after a gated stop", 0, 1'b0, 0);
      core_cycles(200);
      stop(0, 1'b0, 40);
      restart("restart after a short stop", last_unwrapped + 1, last_valid, 0);
      core_cycles(100);

      if (restarts_checked != 5 || hold_pulses != 5) begin
        errors++;
        $display("ERROR: sequence incomplete (%0d proposals checked, %0d holds)", restarts_checked, hold_pulses);
      end

    end else if (run_name == "drain" || run_name == "short" || run_name == "meet" || run_name == "full" || run_name == "reenable") begin
      enable_running("start");
      own = '{proposal_time};
      core_cycles(100);
      expect_decisions(own);

      if (run_name == "drain") begin
        // two restarts inside one drain
        // Decisions wait 300 core cycles, as behind a backlog, so the second
        // restart comes while the first run's marker still waits.
        decide_delay = 300;
        own = '{};
        case_name = "first stop inside a drain";
        stop(0, 1'b0, 40);
        restart("first restart inside a drain", last_unwrapped + 1, last_valid, 0);
        own.push_back(proposal_time);
        case_name = "second stop inside a drain";
        stop(0, 1'b0, 40);
        restart("second restart inside a drain", last_unwrapped + 1, last_valid, 0);
        own.push_back(proposal_time);
        if (anchor_time !== own[0] || own[0] == own[1])
          fail("the first run's proposal is not at the head while the second run's waits");
        expect_decisions(own);
        expected_restarts = 3;

      end else if (run_name == "short") begin
        // a start that writes no marker, then a restart
        case_name = "stop before a short run";
        stop(0, 1'b0, 40);
        short_run("run of two capture edges");
        short_proposal = proposal_time;
        if (anchor_time !== short_proposal)
          fail("the short run's proposal is not at the head");
        restart("restart after a run without a marker", last_unwrapped + 1, last_valid, 0);
        own = '{proposal_time};
        if (own[0] == short_proposal)
          fail("bench: the short run and the restart proposed the same time");
        expect_decisions(own);
        expected_restarts = 2;

      end else if (run_name == "meet") begin
        // decision report and push in one cycle
        // Four runs fill the queue. At the fifth restart the head's marker is
        // decided so that its report reaches the queue with the push, which
        // must then find a free entry.
        decide_enabled = 1'b0;
        own = '{};
        for (int i = 0; i < 4; i++) begin
          case_name = "stop while the queue fills";
          stop(0, 1'b0, 40);
          restart($sformatf("restart %0d into the queue", i + 1), last_unwrapped + 1, last_valid, 0);
          own.push_back(proposal_time);
        end
        take_on_start = 1'b1;
        take_push_met = 1'b0;
        case_name = "stop with the queue full";
        stop(0, 1'b0, 40);
        restart("restart with a decision reported at the push", last_unwrapped + 1, last_valid, 0);
        own.push_back(proposal_time);
        if (!take_push_met)
          fail("bench: the decision report did not meet the push");
        if (anchor_overrun !== 1'b0)
          fail("the queue overran although a decision was reported with the push");
        decide_enabled = 1'b1;
        expect_decisions(own);
        expected_restarts = 6;

      end else if (run_name == "full") begin
        // full queue
        // Five runs within one drain: the fifth start finds four entries, and
        // the newest entry takes its proposal and serves the fourth and fifth
        // markers.
        decide_enabled = 1'b0;
        for (int i = 0; i < 5; i++) begin
          case_name = "stop inside a long drain";
          stop(0, 1'b0, 40);
          restart($sformatf("restart %0d inside a long drain", i + 1), last_unwrapped + 1, last_valid, 0);
          queued_proposals[i] = proposal_time;
        end
        if (anchor_overrun !== 1'b1)
          fail("no overrun flag after a start that found the queue full");
        own = '{queued_proposals[0], queued_proposals[1], queued_proposals[2], queued_proposals[4], queued_proposals[4]};
        decide_enabled = 1'b1;
        expect_decisions(own);
        core_cycles(50);
        if (anchor_overrun !== 1'b1)
          fail("the overrun flag did not stay set");

        // Neither a group reset nor the next start clears the flag, only
        // the chip reset.
        disable_group(1 * MS_PS);
        enable_running("enable after an overrun");
        own = '{proposal_time};
        expect_decisions(own);
        if (anchor_overrun !== 1'b1)
          fail("a group reset cleared the overrun flag");
        chip_reset();
        if (anchor_overrun !== 1'b0)
          fail("the chip reset left the overrun flag set");
        expected_restarts = 7;

      end else begin
        // enable right after a group reset
        // The first push after the reset must survive the queue's clear.
        case_name = "disable";
        paused = 1'b1;
        release_allowed = 1'b1;
        group_enable = 1'b0;
        core_cycles(DRAIN_CYCLES);
        partition_quiet = 1'b1;
        wait_for("group reset of the disabled group", 40, grp_rst_n, 1'b0);
        enable_running("enable in the first cycle of a group reset");
        own = '{proposal_time};
        expect_decisions(own);
        expected_restarts = 2;
      end

      if (restarts_checked != expected_restarts) begin
        errors++;
        $display("ERROR: sequence incomplete (%0d proposals checked)", restarts_checked);
      end

    end else begin
      errors++;
      $display("ERROR: unknown run %s", run_name);
    end

    // Every marker written must have been decided.
    case_name = "end";
    core_cycles(decide_delay + 40);
    if (marker_numbers.size() != 0)
      fail($sformatf("%0d markers never decided", marker_numbers.size()));

    $display("group_sequencer %s: %0d proposals checked", run_name, restarts_checked);
    if (errors == 0) begin
      $display("UNIT PASS group_sequencer %s", run_name);
      $finish;
    end else begin
      $fatal(1, "UNIT FAIL group_sequencer %s: %0d errors", run_name, errors);
    end
  end

  initial begin
    #2ms;
    $fatal(1, "UNIT FAIL group_sequencer: time-out");
  end

endmodule
