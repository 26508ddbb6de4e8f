`timescale 1ns/1ps

// Unit bench of group_sequencer: the anchor proposed at starts and restarts,
// after short stops and after stops of 0.3 to 1.2 s that the chip time jumps
// across, the merge's bound on a group that starts from the gated or reset
// state, and the anchor queue that the partition's decisions move on, with
// stand-ins for the top's merge, the partition and its capture side.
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

  // The merge bounds a group that starts from the gated or reset state by
  // its proposal for this many core cycles after the proposal is queued.
  localparam int BOUND_CYCLES = 64;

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
  logic                  cap_only;
  logic [TIME_BITS-1:0]  cap_time;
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
    .cap_only(cap_only),
    .cap_time(cap_time),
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
  // The toggle flips at every rising edge once the chip reset is released.
  // The capture reset clears the two stages of its request at once, and the
  // request leaves them at the second rising edge after the reset ends. One
  // register takes it, and the marker cycle k0 starts at the edge at which
  // that register is released, the third edge of a run that starts with the
  // capture reset released. The counter counts from the next edge, and both
  // markers of a start are written at the first edge at which it counts
  // while they are pending: the second edge after k0, or an edge of the next
  // run when the clock stopped before that. The first edge of each start
  // lies 2.9 ns later against the core clock than the one before, modulo the
  // core period, unless the case sets its own delay.
  localparam real CAPTURE_PERIOD_NS = 20.0;

  // skew between the toggle and the marker count
  // Each crosses on two-flop synchronizers of its own, which can resolve a
  // core cycle apart. With a skew of 1, every change of marker_gray reaches
  // the sequencer one core cycle later than it is written, and with -1 every
  // change of cap_toggle does. The delay is a whole core period, so each
  // change keeps its phase to the core clock.
  localparam real CORE_PERIOD_NS = 7.272;

  int          crossing_skew;
  logic        capture_toggle;
  logic        toggle_delayed;
  logic [2:0]  capture_marker_gray;
  logic [2:0]  marker_gray_delayed;

  always @(capture_toggle)
    toggle_delayed <= #(CORE_PERIOD_NS) capture_toggle;

  always @(capture_marker_gray)
    marker_gray_delayed <= #(CORE_PERIOD_NS) capture_marker_gray;

  assign cap_toggle = crossing_skew < 0 ? toggle_delayed : capture_toggle;
  assign marker_gray = crossing_skew > 0 ? marker_gray_delayed : capture_marker_gray;

  bit          capture_running;
  int          start_phase;
  real         start_delay;
  bit          stop_before_marker;
  bit          first_edge_seen;
  longint      first_edge_chip;
  bit          first_toggle_seen;
  int          edges_since_start;
  bit          k0_seen;
  longint      k0_chip;
  int          k0_edge;
  bit          marker_seen;
  longint      marker_chip;
  logic [1:0]  request_stages;
  bit          request_released;
  bit          counting;
  bit          marker_pending;
  logic [2:0]  run_number;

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
    capture_marker_gray = number ^ (number >> 1);
  endtask

  initial begin
    forever begin
      @(rst_n or cap_rst_n);
      if (rst_n !== 1'b1) begin
        capture_toggle = 1'b0;
        request_released = 1'b0;
        counting = 1'b0;
        marker_pending = 1'b1;
        markers_written = 0;
        capture_marker_gray = '0;
      end
      if (rst_n !== 1'b1 || cap_rst_n !== 1'b1)
        request_stages = '0;
    end
  end

  // A start by the capture clock takes one more than the markers written up
  // to its run's second edge, which include a marker that the run before
  // left due.
  task automatic capture_rising_edge();
    bit write;
    edges_since_start++;
    if (rst_n === 1'b1) begin
      capture_toggle = !capture_toggle;
      first_toggle_seen = 1'b1;
    end
    if (!first_edge_seen) begin
      first_edge_seen = 1'b1;
      first_edge_chip = chip_at_now();
    end

    write = marker_pending && counting;
    if (write) begin
      if (k0_seen) begin
        marker_seen = 1'b1;
        marker_chip = chip_at_now();
      end
      write_marker();
    end
    if (!request_released && request_stages[1]) begin
      k0_seen = 1'b1;
      k0_chip = chip_at_now();
      k0_edge = edges_since_start;
    end
    if (edges_since_start <= 2)
      run_number = 3'(markers_written + 1);

    if (!request_released)
      marker_pending = 1'b1;
    else if (write)
      marker_pending = 1'b0;
    counting = request_released;
    request_released = request_stages[1];
    if (rst_n === 1'b1 && cap_rst_n === 1'b1)
      request_stages = {request_stages[0], 1'b1};
  endtask

  // With stop_before_marker set, the clock stops in the cycle before a
  // pending marker is due.
  initial begin
    capture_toggle = 1'b0;
    capture_running = 1'b0;
    stop_before_marker = 1'b0;
    start_phase = 0;
    start_delay = 0.0;
    request_stages = '0;
    crossing_skew = 0;
    forever begin
      wait (capture_running);
      if (start_delay != 0.0) begin
        /* verilator lint_off ZERODLY */
        #(start_delay);
        /* verilator lint_on ZERODLY */
      end else begin
        case (start_phase)
          0: #10.0;
          1: #12.9;
          2: #15.8;
          3: #11.428;
          default: #14.328;
        endcase
      end
      edges_since_start = 0;
      while (capture_running) begin
        capture_rising_edge();
        if (stop_before_marker && counting && marker_pending) begin
          capture_running = 1'b0;
          stop_before_marker = 1'b0;
        end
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

      if (release_allowed && !flush && queue.size() != 0) begin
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
  // proposal at each push, under the number that the bench expects for the
  // start that made it. A start by the capture clock takes the number that
  // its run's marker will carry, a start by the enable bit the number of the
  // marker that it waited for, and a marker written while the group is
  // disabled its own number. An entry serves the markers from the one after
  // the marker last taken, or after the previous entry's number, up to its
  // own, and an empty queue shows the number of the marker last taken. A
  // decision report is applied before a push in the same cycle. The head
  // must be on anchor_time and anchor_number in every cycle.
  localparam int QUEUE_DEPTH = 4;

  // The start in progress of the capture clock takes its run's number when
  // its proposal is queued.
  localparam int CAPTURE_START = -1;

  int                    model_count;
  logic [TIME_BITS-1:0]  model_proposal[QUEUE_DEPTH];
  logic [2:0]            model_last[QUEUE_DEPTH];
  logic [2:0]            model_next;
  logic [2:0]            model_taken;
  bit                    model_overrun;
  bit                    model_taken_seen;
  bit                    take_push_met;
  int                    pushes;
  int                    start_numbers[$];

  // partition stand-in for the anchor decisions
  // The first marker in the list is decided once decide_delay core cycles
  // have passed since it was written, when its number is the head number and
  // no decision is being reported. The decision is reported take_delay core
  // cycles later. With take_on_start set, the head marker is decided in the
  // cycle after a restart is first seen, so that the report meets the push.
  // With take_on_toggle set, it is decided at the first core edge after the
  // restart's first toggle and reported take_toggle_delay cycles later, which
  // can reach the queue as early as the cycle where the start's base is
  // taken.
  bit                    decide_enabled;
  int                    decide_delay;
  int                    take_delay;
  int                    take_countdown;
  bit                    take_on_start;
  bit                    take_on_toggle;
  int                    take_toggle_delay;
  longint                report_cycle;
  longint                push_cycle;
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
        end else if (take_on_toggle && first_toggle_seen && marker_numbers.size() != 0) begin
          decide_head();
          take_on_toggle = 1'b0;
          take_countdown <= take_toggle_delay;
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
    head = model_next;
    model_taken = head;
    model_next = head + 3'd1;
    if (head == model_last[0]) begin
      for (int i = 0; i < model_count - 1; i++) begin
        model_proposal[i] = model_proposal[i + 1];
        model_last[i] = model_last[i + 1];
      end
      model_count--;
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
        model_next = model_taken + 3'd1;
      model_proposal[model_count] = value;
      model_last[model_count] = number;
      model_count++;
    end
  endtask

  function automatic logic [2:0] model_head();
    return model_count != 0 ? model_next : model_taken;
  endfunction

  // number of the start whose proposal is queued now
  task automatic push_expected(output logic [2:0] number);
    if (start_numbers.size() == 0) begin
      fail($sformatf("proposal %0d queued under number %0d with no start to queue it", dut.proposal_time, dut.push_number));
      number = dut.push_number;
      return;
    end
    number = start_numbers[0] == CAPTURE_START ? run_number : 3'(start_numbers[0]);
    void'(start_numbers.pop_front());
    if (dut.push_number !== number)
      fail($sformatf("proposal %0d queued under number %0d, expected %0d", dut.proposal_time, dut.push_number, number));
  endtask

  always @(posedge core_clk) begin
    logic [2:0] number;
    if (!rst_n) begin
      model_count = 0;
      model_next = 3'd1;
      model_taken = 3'd0;
      model_overrun = 1'b0;
      model_taken_seen = 1'b0;
      start_numbers.delete();
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        model_proposal[i] = '0;
        model_last[i] = '0;
      end
    end else begin
      if (!grp_rst_n) begin
        model_count = 0;
      end else begin
        if (model_taken_seen) begin
          report_cycle = core_cycle;
          model_take();
        end
        if (dut.push) begin
          pushes++;
          push_cycle = core_cycle;
          if (model_taken_seen)
            take_push_met = 1'b1;
          push_expected(number);
          model_push(dut.proposal_time, number);
        end
      end
      model_taken_seen = anchor_taken;
    end
  end

  always @(negedge core_clk) begin
    if (rst_n === 1'b1) begin
      if (anchor_time !== model_proposal[0] || anchor_number !== model_head() || anchor_overrun !== model_overrun)
        $fatal(1, "UNIT FAIL group_sequencer at %0.3f ns in %s: head %0d number %0d overrun %b, expected %0d number %0d overrun %b",
               $realtime, case_name, anchor_time, anchor_number, anchor_overrun, model_proposal[0], model_head(), model_overrun);
    end
  end

  // merge bound at a start
  // From the start until the proposal is queued, the bound is chip time plus
  // OFFSET as taken for the start, which must lie within four core cycles
  // before the bound first shows, and the proposal must lie above it. From
  // the push it is the proposal, until BOUND_CYCLES core cycles after the
  // last push. A start whose clock stops before it queues a proposal may drop
  // the bound. The bound stands alone after a start from the gated or reset
  // state: the group counts as empty from a group reset or a gated clock
  // until a start's own proposal is queued. A start or a proposal for a
  // left-over marker inside the bound leaves it as it is.
  bit                    bound_only;
  bit                    bound_kept;
  bit                    bound_last;
  bit                    bound_queued;
  int                    bound_cycles;
  logic [TIME_BITS-1:0]  bound_first;
  logic [TIME_BITS-1:0]  bound_proposal;
  bit                    bound_seen;
  int                    bounds_checked;
  bit                    group_empty;

  always @(posedge core_clk) begin
    longint  term;
    longint  bound;
    if (!rst_n) begin
      bound_last = 1'b0;
      bound_queued = 1'b0;
      bound_cycles = 0;
      group_empty = 1'b1;
    end else begin
      if (bound_cap && bound_last && dut.start_request) begin
        bound_seen = 1'b1;
        bound_kept = 1'b1;
      end
      if (bound_cap && !bound_last) begin
        bound_seen = 1'b1;
        bound_kept = 1'b0;
        bound_only = cap_only;
        bound_queued = 1'b0;
        bound_cycles = 0;
        bound_first = cap_time;
        term = chip_now + longint'(signed'(offset));
        bound = unwrap(cap_time, term);
        if (bound > term || bound < term - 4 * CHIP_STEP_PS)
          fail($sformatf("the merge bound at the start is %0d ps from chip time plus OFFSET", bound - term));
      end
      if (bound_cap && !bound_queued) begin
        // The bound is the proposal register, which takes the proposal in the
        // cycle before the push.
        if (!dut.push && cap_time !== bound_first)
          fail($sformatf("the merge bound moved from %0d to %0d before the proposal was queued", bound_first, cap_time));
        if (dut.push) begin
          bounds_checked++;
          bound_queued = 1'b1;
          bound_proposal = dut.own_done ? dut.proposal_time : bound_first;
          if (!time_before(bound_first, dut.proposal_time))
            fail($sformatf("the proposal %0d does not lie above the merge bound %0d given at the start", dut.proposal_time, bound_first));
        end
      end else if (bound_cap) begin
        bound_cycles = dut.push ? 0 : bound_cycles + 1;
        if (cap_time !== bound_proposal)
          fail($sformatf("the merge bound is %0d after the proposal %0d was queued", cap_time, bound_proposal));
      end else if (bound_last) begin
        if (bound_queued && bound_cycles != BOUND_CYCLES)
          fail($sformatf("the merge bound was the proposal for %0d core cycles, not %0d", bound_cycles, BOUND_CYCLES));
        if (!bound_queued && running)
          fail("the merge bound was removed before the proposal was queued");
      end
      bound_last = bound_cap;

      if (!grp_rst_n || !core_clk_en)
        group_empty = 1'b1;
      else if (dut.push && dut.own_done)
        group_empty = 1'b0;
    end
  end

  // stop sequencing
  int  reset_cycles;
  int  reset_pulses;
  bit  gated_seen;

  always @(posedge core_clk) begin
    if (rst_n) begin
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
  // it, and both ends are then raised to any other term that applies. A quiet
  // case prints only its errors.
  bit  align_run;
  bit  quiet;
  int  decisions_checked;

  task automatic check_proposal(string name, longint chip_reference, longint reach, longint extra_term, bit extra_valid);
    longint  chip_term;
    longint  chip_low;
    longint  chip_high;
    longint  low;
    longint  high;
    longint  proposal;
    chip_term = chip_reference + longint'(signed'(offset));
    chip_low = chip_term - CHIP_STEP_PS;
    chip_high = chip_term + reach;
    low = extra_valid ? later(chip_low, extra_term) : chip_low;
    high = extra_valid ? later(chip_high, extra_term) : chip_high;
    proposal = unwrap(proposal_time, low);
    if (proposal < low || proposal > high) begin
      fail($sformatf("proposed anchor %0d ps is %0d ps from the chip-time term; expected %0d to %0d ps",
                     proposal, proposal - chip_term, low - chip_term, high - chip_term));
      proposal = low;
    end else if (!quiet) begin
      $display("%s: anchor %0d ps after the chip-time term", name, proposal - chip_term);
    end

    // A wrong proposal is not carried into the next cases.
    group_lead = proposal - chip_now;
    restarts_checked++;
  endtask

  task automatic wait_push(string what, int limit, int pushes_before);
    int waited;
    waited = 0;
    while (pushes == pushes_before) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s not seen within %0d core cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic check_bound(bit expected);
    if (!bound_seen)
      fail("no start bound in the merge at a start");
    else if (bound_kept)
      return;
    else if (bound_only && !expected)
      fail("the start bound stands alone at a start that was not from the gated or reset state");
    else if (!bound_only && expected)
      fail("the start bound is joined with a stale watermark at a start from the gated or reset state");
  endtask

  // restart of a stopped capture clock
  // The chip-time term is taken against chip time at the first capture edge,
  // or in the align run at the start of the marker cycle.
  task automatic restart(string name, longint extra_term, bit extra_valid, longint new_lead);
    logic [7:0] count_before;
    logic [TIME_BITS-1:0] proposal;
    int pushes_before;
    bit bound_expected;
    case_name = name;
    count_before = restart_count;
    pushes_before = pushes;
    bound_expected = group_empty || grp_rst_n !== 1'b1 || core_clk_en !== 1'b1;
    bound_seen = 1'b0;
    first_edge_seen = 1'b0;
    first_toggle_seen = 1'b0;
    k0_seen = 1'b0;
    marker_seen = 1'b0;
    partition_quiet = 1'b0;
    start_numbers.push_back(CAPTURE_START);
    capture_running = 1'b1;
    wait (first_toggle_seen);

    // A toggle that reaches the sequencer a core cycle late is seen a cycle
    // late.
    wait_for("restart detected", crossing_skew < 0 ? 5 : 4, running, 1'b1);
    wait_push("proposal queued at the restart", 12, pushes_before);
    core_cycles(1);

    // marker cycle
    for (int waited = 0; waited < 20 && !marker_seen; waited++)
      core_cycles(1);
    if (!marker_seen)
      fail("no restart marker after the restart");
    else if (k0_edge != 3)
      fail($sformatf("the marker cycle starts at capture edge %0d, not the third", k0_edge));
    check_bound(bound_expected);

    check_proposal(name, align_run ? k0_chip : first_edge_chip, align_run ? CHIP_STEP_PS : RESTART_REACH_PS,
                   extra_term, extra_valid);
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
  // The top releases the capture reset and queues its proposal once it has
  // seen the run's marker, under the marker's number. The chip-time term is
  // taken against chip time at the start of the marker cycle.
  task automatic enable_running(string name);
    logic [7:0] count_before;
    int pushes_before;
    bit bound_expected;
    case_name = name;
    count_before = restart_count;
    pushes_before = pushes;
    bound_expected = group_empty || grp_rst_n !== 1'b1 || core_clk_en !== 1'b1;
    bound_seen = 1'b0;
    k0_seen = 1'b0;
    marker_seen = 1'b0;
    partition_quiet = 1'b0;
    group_enable = 1'b1;
    wait_for("group reset released", 20, grp_rst_n, 1'b1);
    for (int waited = 0; waited < 40 && !marker_seen; waited++)
      core_cycles(1);
    if (!marker_seen) begin
      fail("no restart marker after the enable");
      return;
    end
    if (pushes != pushes_before)
      fail("the proposal was queued before the run's marker was written");
    start_numbers.push_back(markers_written % 8);
    wait_push("proposal queued at the start", 12, pushes_before);
    core_cycles(1);
    check_bound(bound_expected);
    check_proposal(name, k0_chip, CHIP_STEP_PS, last_unwrapped + 1, last_valid);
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
      if (!quiet)
        $display("%s: %0d markers decided, each with its expected proposal", case_name, proposals.size());
      decisions_checked += proposals.size();
    end
    decided_proposals.delete();
    decided_numbers.delete();
  endtask

  // a run of a few capture edges
  // With one or two edges the capture reset is not released and the start
  // writes no marker. With three or four the marker is left due and written
  // at the first or second edge of the next run.
  task automatic short_run(string name, int edges);
    int written_before;
    int pushes_before;
    case_name = name;
    written_before = markers_written;
    pushes_before = pushes;
    partition_quiet = 1'b0;
    first_toggle_seen = 1'b0;
    k0_seen = 1'b0;
    edges_since_start = 0;
    start_numbers.push_back(CAPTURE_START);
    capture_running = 1'b1;
    wait (edges_since_start == edges);
    capture_running = 1'b0;
    wait_for("start of the short run", 8, running, 1'b1);
    wait_push("proposal queued at the short run", 12, pushes_before);
    core_cycles(1);
    stop(0, 1'b0, 40);
    if (edges < 5 && markers_written != written_before)
      fail("bench: the short run wrote a marker");
  endtask

  string                 run_name;
  logic [TIME_BITS-1:0]  own[$];
  logic [TIME_BITS-1:0]  short_proposal;
  logic [TIME_BITS-1:0]  queued_proposals[5];
  int                    report_lead;
  bit                    leads_seen[7];
  int                    expected_restarts;
  logic [7:0]            count_saved;
  int                    pushes_saved;
  int                    written_saved;
  longint                orphan_chip;

  initial begin
    errors = 0;
    restarts_checked = 0;
    bound_seen = 1'b0;
    bounds_checked = 0;
    pushes = 0;
    reset_cycles = 0;
    reset_pulses = 0;
    gated_seen = 1'b0;
    align_run = 1'b0;
    quiet = 1'b0;
    decisions_checked = 0;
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
    capture_marker_gray = '0;
    anchor_taken = 1'b0;
    decide_enabled = 1'b1;
    decide_delay = 20;
    take_delay = 3;
    take_countdown = 0;
    take_on_start = 1'b0;
    take_on_toggle = 1'b0;
    take_toggle_delay = 1;
    report_cycle = 0;
    push_cycle = 0;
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

      if (!gated_seen || restarts_checked != 8 || pushes != 8 || bounds_checked != 8 || reset_pulses < 7) begin
        errors++;
        $display("ERROR: sequence incomplete (%0d proposals checked, %0d queued, %0d start bounds, %0d capture resets, gated %0d)",
                 restarts_checked, pushes, bounds_checked, reset_pulses, gated_seen);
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

      if (restarts_checked != 2 || pushes != 2) begin
        errors++;
        $display("ERROR: sequence incomplete (%0d proposals checked, %0d queued)", restarts_checked, pushes);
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

      if (restarts_checked != 3 || pushes != 3 || bounds_checked != 3) begin
        errors++;
        $display("ERROR: sequence incomplete (%0d proposals checked, %0d queued, %0d start bounds)", restarts_checked, pushes,
                 bounds_checked);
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

      // enables while the clock runs, at several phases of the capture clock
      for (int i = 0; i < 8; i++) begin
        disable_group(40 * MS_PS);
        core_cycles(3 * i);
        enable_running($sformatf("enable %0d while the clock runs", i + 1));
        core_cycles(100);
      end

      if (restarts_checked != 13 || pushes != 13) begin
        errors++;
        $display("ERROR: sequence incomplete (%0d proposals checked, %0d queued)", restarts_checked, pushes);
      end

    end else if (run_name == "drain" || run_name == "short" || run_name == "meet" || run_name == "queue_full_decision"
                 || run_name == "full" || run_name == "reenable"
                 || run_name == "late" || run_name == "late_marker_lag" || run_name == "late_toggle_lag"
                 || run_name == "enable" || run_name == "orphan" || run_name == "discard") begin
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
        short_run("run of two capture edges", 2);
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

      end else if (run_name == "queue_full_decision") begin
        // decision reports while a fifth start is built
        // Four runs fill the queue, and the fifth restart's run decides the
        // head marker on its first toggle. Over seven rounds the report
        // reaches the queue from the cycle where the restart's base is taken
        // up to its push, so the pop moves the fourth entry down while the
        // proposal register holds the fifth start's base. The first capture
        // edge keeps one phase to the core clock, so that each round hits
        // its own cycle.
        quiet = 1'b1;
        start_delay = 10.0;
        for (int delay = 1; delay <= 7; delay++) begin
          decide_enabled = 1'b0;
          own = '{};
          for (int i = 0; i < 4; i++) begin
            case_name = "stop while the queue fills";
            stop(0, 1'b0, 40);
            restart($sformatf("restart %0d into the queue, round %0d", i + 1, delay), last_unwrapped + 1, last_valid, 0);
            own.push_back(proposal_time);
          end

          case_name = "stop with the queue full";
          stop(0, 1'b0, 40);

          // Armed only here, since the flag of the first toggle still shows
          // the previous run until the restart clears it.
          take_on_toggle = 1'b1;
          take_toggle_delay = delay;
          restart($sformatf("restart with a decision reported %0d cycles after its first toggle", delay),
                  last_unwrapped + 1, last_valid, 0);
          own.push_back(proposal_time);
          report_lead = int'(push_cycle - report_cycle);
          if (take_on_toggle)
            fail("bench: no decision on the fifth restart's first toggle");
          else if (report_lead < 0 || report_lead > 6)
            fail($sformatf("bench: the decision reached the queue %0d cycles before the push", report_lead));
          else
            leads_seen[report_lead] = 1'b1;
          if (anchor_overrun !== 1'b0)
            fail("the queue overran although a decision was reported before the push");

          decide_enabled = 1'b1;
          expect_decisions(own);
        end
        start_delay = 0.0;
        quiet = 1'b0;

        // Each cycle from the base load (6 before the push) to the push
        // itself must have met one report.
        foreach (leads_seen[lead]) begin
          if (!leads_seen[lead])
            fail($sformatf("bench: no decision reached the queue %0d cycles before the push", lead));
        end
        $display("%s: 7 fifth restarts, decisions reported 0 to 6 cycles before the push, %0d markers decided with their expected proposals",
                 run_name, decisions_checked - 1);
        expected_restarts = 36;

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

      end else if (run_name == "reenable") begin
        // enable in the first cycle of a group reset
        // The start waits for the reset to end and must still queue its
        // proposal.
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

      end else if (run_name == "late" || run_name == "late_marker_lag" || run_name == "late_toggle_lag") begin
        // runs of one to six capture edges, each followed by a restart, the
        // first edges of both at eight phases of the core clock
        // A run of one or two edges writes no marker, and the restart's
        // proposal replaces the run's. A run of three or four leaves its
        // marker due, and the marker is written at the first or second edge
        // of the restart with the run's own number, so the restart must count
        // it and queue its own proposal behind the run's. The lag runs repeat
        // this with marker_gray one core cycle behind cap_toggle, which brings
        // the late marker a cycle nearer to the cycle where the number is
        // taken, or one ahead of it, which does the same for the run's own
        // marker.
        if (run_name == "late_marker_lag")
          crossing_skew = 1;
        else if (run_name == "late_toggle_lag")
          crossing_skew = -1;
        quiet = 1'b1;
        for (int edges = 1; edges <= 6; edges++) begin
          for (int phase = 0; phase < 8; phase++) begin
            start_delay = 10.0 + 0.909 * phase;
            case_name = "stop before a short run";
            stop(0, 1'b0, 40);
            short_run($sformatf("run of %0d capture edges, phase %0d", edges, phase), edges);
            short_proposal = proposal_time;
            restart($sformatf("restart after a run of %0d capture edges, phase %0d", edges, phase), last_unwrapped + 1,
                    last_valid, 0);
            if (edges < 3)
              own = '{proposal_time};
            else
              own = '{short_proposal, proposal_time};
            expect_decisions(own);
          end
        end
        start_delay = 0.0;
        quiet = 1'b0;
        $display("%s: 48 short runs and their restarts, %0d markers decided with their expected proposals", run_name,
                 decisions_checked - 1);
        expected_restarts = 49;

      end else if (run_name == "enable") begin
        // an enable whose clock stops in the cycle before its marker is due
        // The start counts but queues no proposal. Its marker is written at
        // the first edge of the restart, and the restart's entry serves it and
        // the restart's own marker.
        disable_group(1 * MS_PS);
        case_name = "enable, clock stopped before the marker";
        count_saved = restart_count;
        pushes_saved = pushes;
        stop_before_marker = 1'b1;
        partition_quiet = 1'b0;
        group_enable = 1'b1;
        wait (!capture_running);
        stop(0, 1'b0, 40);
        if (pushes != pushes_saved)
          fail("a proposal was queued at an enable whose clock stopped before its marker");
        if (restart_count !== count_saved + 8'd1)
          fail($sformatf("RESTART_COUNT went from %0d to %0d at an enable", count_saved, restart_count));
        restart("restart after an enable whose clock stopped before its marker", last_unwrapped + 1, last_valid, 0);
        own = '{proposal_time, proposal_time};
        expect_decisions(own);
        expected_restarts = 2;

      end else if (run_name == "orphan") begin
        // a marker written while the group is disabled
        // An enable whose clock stops before its marker, a disable, and the
        // clock runs again before the group has drained. The marker is
        // written at the first edge and gets a proposal of chip time plus
        // OFFSET of its own, with which it is decided, and the group then
        // drains and resets.
        offset = 32'd3_000_000;
        disable_group(1 * MS_PS);
        case_name = "enable, clock stopped before the marker";
        stop_before_marker = 1'b1;
        partition_quiet = 1'b0;
        group_enable = 1'b1;
        wait (!capture_running);
        stop(0, 1'b0, 40);
        group_enable = 1'b0;
        core_cycles(10);

        case_name = "clock running while disabled";
        count_saved = restart_count;
        pushes_saved = pushes;
        written_saved = markers_written;
        capture_running = 1'b1;
        wait (markers_written != written_saved);
        orphan_chip = chip_at_now();
        start_numbers.push_back(markers_written % 8);
        wait_push("proposal for the marker written while disabled", 20, pushes_saved);
        core_cycles(1);
        check_proposal("marker written while disabled", orphan_chip, 4 * CHIP_STEP_PS, last_unwrapped + 1, last_valid);
        if (restart_count !== count_saved)
          fail("RESTART_COUNT counted a marker written while the group was disabled");
        own = '{proposal_time};
        expect_decisions(own);
        partition_quiet = 1'b1;
        wait_for("group reset once the marker was decided", 60, grp_rst_n, 1'b0);
        offset = 32'd0;
        enable_running("enable after a marker written while disabled");
        own = '{proposal_time};
        expect_decisions(own);
        expected_restarts = 3;

      end else begin
        // a start that writes no marker, then a disable
        // The group reset empties the queue, which then shows the marker last
        // taken, so the entry of the next start serves the markers from the
        // one after it.
        case_name = "stop before a short run";
        stop(0, 1'b0, 40);
        short_run("run of two capture edges", 2);
        disable_group(1 * MS_PS);
        capture_running = 1'b1;
        core_cycles(40);
        enable_running("enable after a group reset that emptied the queue");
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
    if (start_numbers.size() != 0)
      fail($sformatf("%0d starts never queued a proposal", start_numbers.size()));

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
