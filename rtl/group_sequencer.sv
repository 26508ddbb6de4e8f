// Enable, reset, clock-stop and anchor sequencing of one channel group.
// The capture clock counts as stopped after STOP_CYCLES core cycles without a
// change of the group's activity toggle and as running at its first change.
// At each start or restart we build a proposal over a few cycles, the latest
// of chip time plus OFFSET and a lead to the marker cycle, the last released
// time and the group's latest edge still waiting in the merge, and queue it
// under the number that the start's restart marker carries. The partition
// decides the markers in order against the head entry and reports each
// decision, which moves the head on, so every run is timed with its own
// proposal while older runs still drain. The merge never waits for us.
module group_sequencer
  import tia_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // partition status
  input  logic                  cap_toggle,
  input  logic                  drained,
  input  logic [2:0]            marker_gray,
  input  logic                  anchor_taken,

  // registers and chip time
  input  logic                  group_enable,
  input  logic [31:0]           offset,
  input  logic [TIME_BITS-1:0]  chip_time,

  // merge state
  input  logic                  queue_empty,
  input  logic                  last_valid,
  input  logic [TIME_BITS-1:0]  last_time,
  input  logic                  bound_valid,
  input  logic [TIME_BITS-1:0]  bound_time,

  // partition control
  output logic                  cap_rst_n,
  output logic                  grp_rst_n,
  output logic                  core_clk_en,
  output logic [TIME_BITS-1:0]  anchor_time,
  output logic [2:0]            anchor_number,

  // merge control
  output logic                  wm_include,
  output logic                  bound_cap,
  output logic                  cap_only,
  output logic [TIME_BITS-1:0]  cap_time,
  output logic                  flush,

  // status
  output logic                  running,
  output logic                  drained_seen,
  output logic [7:0]            restart_count,
  output logic [TIME_BITS-1:0]  proposal_time,
  output logic                  anchor_overrun
);

  // The proposal is built one operation a step and loaded at ANCHOR_STEP, and
  // it enters the queue one cycle later, at HOLD_LAST. From every start the
  // merge bounds the group by CAP_TIME until SETTLE_CYCLES after that, long
  // enough for the partition to hold its watermark at the queued proposal.
  // The last released time is taken at LAST_STEP, the first step at which
  // that bound is in force in the merge's comparisons, so every edge that
  // the merge releases lies below the last released time taken or below
  // the bound.
  localparam int STEP_BITS = 7;
  localparam int LEAD_STEP = 1;
  localparam int WAITING_STEP = 2;
  localparam int CAP_STEP = 3;
  localparam int LAST_STEP = 4;
  localparam int ANCHOR_STEP = 5;
  localparam int HOLD_LAST = 6;
  localparam int SETTLE_CYCLES = 64;
  localparam int SETTLE_LAST = HOLD_LAST + SETTLE_CYCLES;

  // A disabled group may still write a few words while the capture reset
  // crosses into its capture clock and its FIFO pointers cross back, so its
  // drained flag counts only once the capture reset has been held this long.
  localparam int QUIET_CYCLES = 16;
  localparam int RUN_SETTLE_CYCLES = 6;

  // partition status registers
  logic  toggle_sync;
  logic  toggle_last;

  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cap_toggle),
    .q(toggle_sync)
  );

  // The marker count changes by one bit per marker, and markers lie a whole
  // run apart, so a synchronizer per bit gives a count that is never torn.
  logic [2:0]  marker_gray_sync;

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_marker_sync
    sync_bit #(
      .RESET_VALUE(1'b0)
    ) u_marker_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(marker_gray[bit_index]),
      .q(marker_gray_sync[bit_index])
    );
  end

  logic        taken_seen;
  logic [2:0]  markers_written;
  logic [2:0]  markers_seen;
  logic        marker_change;

  assign markers_written[2] = marker_gray_sync[2];
  assign markers_written[1] = ^marker_gray_sync[2:1];
  assign markers_written[0] = ^marker_gray_sync;
  assign marker_change = markers_written != markers_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_last <= 1'b0;
      markers_seen <= '0;
      drained_seen <= 1'b0;
      taken_seen <= 1'b0;
    end else begin
      toggle_last <= toggle_sync;
      markers_seen <= markers_written;
      drained_seen <= drained;
      taken_seen <= anchor_taken;
    end
  end

  // activity
  logic [2:0]  quiet_count;
  logic [2:0]  quiet_next;
  logic        running_next;
  logic        stop_seen;

  always_comb begin
    if (toggle_sync != toggle_last) begin
      quiet_next = '0;
    end else if (quiet_count == 3'(STOP_CYCLES)) begin
      quiet_next = quiet_count;
    end else begin
      quiet_next = quiet_count + 3'd1;
    end
    running_next = quiet_next != 3'(STOP_CYCLES);
    stop_seen = running & !running_next;
  end

  // start and restart steps
  // A start by the capture clock builds its proposal at once. A start by the
  // enable bit while the clock runs releases the capture reset and waits for
  // the run's marker, since only the marker tells on which capture edge the
  // release landed. A marker that no start will count, written while the
  // group is disabled, gets a proposal of its own, so that it can drain.
  typedef enum logic [1:0] {
    KIND_RESTART,
    KIND_ENABLE,
    KIND_ORPHAN
  } start_kind_t;

  logic [STEP_BITS-1:0]  step;
  logic [STEP_BITS-1:0]  step_next;
  logic                  started;
  logic                  start_request;
  logic                  start_done;
  logic                  hold;
  logic                  waiting;
  logic                  wait_end;
  logic                  cap_shared;
  logic                  build_start;
  logic                  orphan_start;
  logic                  fresh_start;
  start_kind_t           kind_next;
  start_kind_t           start_kind;
  logic                  group_reset;
  logic                  gated;
  logic                  empty_start;
  logic [2:0]            covered_number;
  logic [2:0]            uncovered;
  logic [4:0]            capture_quiet;
  logic                  own_done;
  logic [2:0]            run_age;
  logic                  run_settled;

  // A marker that the run before left due at this run's first or second
  // edge is counted by the sixth cycle after the clock is seen running. A
  // start by the enable bit that waits meanwhile leaves it to its own entry,
  // which covers it, and waits for the run's own marker.
  assign run_settled = run_age == 3'(RUN_SETTLE_CYCLES);

  always_comb begin
    start_request = group_enable & !group_reset & running & !started & !hold;
    start_done = step == STEP_BITS'(HOLD_LAST);
    own_done = start_done & (start_kind != KIND_ORPHAN);
    wait_end = !running | (!group_enable & (capture_quiet == 5'(QUIET_CYCLES)));
    uncovered = markers_written - covered_number;
    orphan_start = !group_enable & !hold & (uncovered != '0) & !uncovered[2];
    build_start = (start_request & fresh_start) | (waiting & marker_change & run_settled) | orphan_start;
    if (start_request) begin
      kind_next = KIND_RESTART;
    end else if (waiting) begin
      kind_next = KIND_ENABLE;
    end else begin
      kind_next = KIND_ORPHAN;
    end
    if (build_start) begin
      step_next = STEP_BITS'(1);
    end else if (step == '0 || step == STEP_BITS'(SETTLE_LAST)) begin
      step_next = '0;
    end else begin
      step_next = step + STEP_BITS'(1);
    end
  end

  // capture reset
  logic [3:0]  pulse_count;
  logic [3:0]  pulse_next;
  logic        capture_hold;
  logic        capture_hold_next;
  logic        cap_rst_n_q;
  logic        disabled_drained;

  always_comb begin
    if (stop_seen) begin
      pulse_next = 4'(CAPTURE_RESET_CYCLES);
    end else if (pulse_count != '0) begin
      pulse_next = pulse_count - 4'd1;
    end else begin
      pulse_next = '0;
    end
    capture_hold_next = !group_enable | group_reset | (capture_hold & running & !start_request);
    disabled_drained = !group_enable & drained_seen & (capture_quiet == 5'(QUIET_CYCLES));
  end

  // group reset and clock gate
  // A disabled group's clock runs for the first GROUP_RESET_CYCLES of its
  // reset and is then gated. On enable the clock comes back one cycle before
  // the reset is released, so the partition's release stage sees an edge.
  logic [2:0]  reset_count;
  logic [2:0]  reset_count_next;
  logic        group_reset_next;
  logic        gated_next;
  logic        clock_enable_next;
  logic        include_next;

  always_comb begin
    if (!group_reset) begin
      reset_count_next = '0;
    end else if (core_clk_en && reset_count != 3'(GROUP_RESET_CYCLES)) begin
      reset_count_next = reset_count + 3'd1;
    end else begin
      reset_count_next = reset_count;
    end
    if (group_reset) begin
      group_reset_next = !(group_enable & core_clk_en & (reset_count == 3'(GROUP_RESET_CYCLES)));
    end else begin
      group_reset_next = disabled_drained & queue_empty & !hold;
    end
    gated_next = !running & (gated | drained_seen);
    if (group_reset_next) begin
      clock_enable_next = group_enable | (reset_count_next != 3'(GROUP_RESET_CYCLES));
    end else begin
      clock_enable_next = !gated_next;
    end
    // A group that starts from the gated or reset state joins the merge's
    // watermark only once its bound is CAP_TIME, since its watermark from
    // before is stale.
    include_next = !group_reset_next & !gated_next & !disabled_drained & (!empty_start | bound_cap);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= 3'(STOP_CYCLES);
      running <= 1'b0;
      step <= '0;
      hold <= 1'b0;
      waiting <= 1'b0;
      start_kind <= KIND_RESTART;
      bound_cap <= 1'b0;
      cap_only <= 1'b1;
      cap_shared <= 1'b0;
      run_age <= '0;
      empty_start <= 1'b1;
      started <= 1'b0;
      pulse_count <= '0;
      capture_hold <= 1'b1;
      cap_rst_n_q <= 1'b0;
      capture_quiet <= '0;
      reset_count <= '0;
      group_reset <= 1'b1;
      gated <= 1'b0;
      core_clk_en <= 1'b1;
      wm_include <= 1'b0;
      restart_count <= '0;
    end else begin
      quiet_count <= quiet_next;
      running <= running_next;
      step <= step_next;
      hold <= start_request | orphan_start | (hold & !start_done & !(waiting & wait_end & !(marker_change & run_settled)));
      waiting <= (start_request & !fresh_start) | (waiting & !(marker_change & run_settled) & !wait_end);
      if (build_start) begin
        start_kind <= kind_next;
      end
      if (!running) begin
        run_age <= '0;
      end else if (!run_settled) begin
        run_age <= run_age + 3'd1;
      end

      // A group that still has its bound is bounded by the earlier of
      // CAP_TIME and its watermark, which covers the edges of its runs before.
      // A start that finds the bound in force keeps it as it is, since a run
      // before may still wait for its marker.
      bound_cap <= start_request | (bound_cap & (waiting | (step_next != '0)));
      if (start_request && !bound_cap) begin
        cap_only <= empty_start;
      end
      cap_shared <= bound_cap & (cap_shared | start_request);

      // Only a start's own proposal ends the gated or reset state, and not
      // one built for a marker left over while the group was disabled.
      empty_start <= group_reset | gated | (empty_start & !own_done);
      started <= running & group_enable & !group_reset & (started | own_done);
      pulse_count <= pulse_next;
      capture_hold <= capture_hold_next;
      cap_rst_n_q <= !capture_hold_next & (pulse_next == '0);
      if (cap_rst_n_q) begin
        capture_quiet <= '0;
      end else if (capture_quiet != 5'(QUIET_CYCLES)) begin
        capture_quiet <= capture_quiet + 5'd1;
      end
      reset_count <= reset_count_next;
      group_reset <= group_reset_next;
      gated <= gated_next;
      core_clk_en <= clock_enable_next;
      wm_include <= include_next;
      // A start counts at its request, also one whose clock stops before
      // its marker.
      if (start_request) begin
        restart_count <= restart_count + 8'd1;
      end
    end
  end

  assign flush = group_reset;

  // Scan shift must not reset the partitions, so in test mode both resets
  // follow the chip reset pin instead of our registers.
  assign cap_rst_n = test_mode ? rst_n : cap_rst_n_q;
  assign grp_rst_n = test_mode ? rst_n : !group_reset;

  // anchor
  // An idle adder forms chip time of the cycle before plus OFFSET in every
  // cycle. A start by the capture clock takes it in the cycle where the clock
  // is first seen running, and the lead moves it to the start of the marker
  // cycle k0, the third rising capture edge of the run. The toggle is seen
  // about 11 ns after it flips, and it flips from the first rising edge of
  // every run. A start by the enable bit takes it when the run's marker count
  // is seen, two cycles later, and the marker count flips at the second
  // rising edge after k0, so its lead is negative. We take no time at the
  // request, because the capture reset's release reaches the capture clock at
  // any phase.
  localparam logic [TIME_BITS-1:0] RESTART_LEAD_PS = TIME_BITS'(36372);
  localparam logic [TIME_BITS-1:0] ENABLE_LAG_PS = TIME_BITS'(36356);

  // The proposal is held 1 ps early until its last step, so that the last
  // released time and the latest waiting edge enter their comparisons as
  // they are. The last step adds the 1 ps back.
  localparam logic [TIME_BITS-1:0] RESTART_EARLY_PS = RESTART_LEAD_PS - TIME_BITS'(1);
  localparam logic [TIME_BITS-1:0] ENABLE_EARLY_PS = TIME_BITS'(0) - ENABLE_LAG_PS - TIME_BITS'(1);
  localparam logic [TIME_BITS-1:0] ORPHAN_EARLY_PS = TIME_BITS'(0) - TIME_BITS'(1);

  logic [TIME_BITS-1:0]  start_time;
  logic                  adder_idle;
  logic                  fresh_capture;
  logic [31:0]           offset_local;
  logic [TIME_BITS-1:0]  lead;
  logic [TIME_BITS-1:0]  addend;
  logic [TIME_BITS-1:0]  sum;
  logic [ANCHOR_STEP:1]  at_step;
  logic                  floor_valid;
  logic [TIME_BITS-1:0]  floor_time;
  logic                  raise;
  logic [TIME_BITS-1:0]  building;
  logic                  push;
  logic [2:0]            push_number;

  // Each add is a carry select over four 10-bit blocks. ABC's area mapping
  // can turn a plain 40-bit add into a ripple of 30 gates, which missed the
  // core clock by 0.59 ns at the top's placement.
  localparam int BLOCK_BITS = 10;

  function automatic logic [TIME_BITS-1:0] select_add(input logic [TIME_BITS-1:0] left,
                                                      input logic [TIME_BITS-1:0] right);
    logic [TIME_BITS-1:0]  result;
    logic                  carry;
    logic [BLOCK_BITS:0]   without_carry;
    logic [BLOCK_BITS:0]   with_carry;
    carry = 1'b0;
    for (int block = 0; block < TIME_BITS / BLOCK_BITS; block++) begin
      without_carry = {1'b0, left[block * BLOCK_BITS +: BLOCK_BITS]}
                    + {1'b0, right[block * BLOCK_BITS +: BLOCK_BITS]};
      with_carry = {1'b0, left[block * BLOCK_BITS +: BLOCK_BITS]}
                 + {1'b0, right[block * BLOCK_BITS +: BLOCK_BITS]} + (BLOCK_BITS + 1)'(1);
      result[block * BLOCK_BITS +: BLOCK_BITS] = carry ? with_carry[BLOCK_BITS-1:0]
                                                       : without_carry[BLOCK_BITS-1:0];
      carry = carry ? with_carry[BLOCK_BITS] : without_carry[BLOCK_BITS];
    end
    return result;
  endfunction

  // We build the proposal in one register, a single add or comparison a
  // step, since a start is rare and each of them takes most of a core cycle
  // at the slow corner. The base gets its lead added, is raised to the
  // group's latest waiting edge, to its bound in the merge and to the last
  // released time, and gets its 1 ps back. The steps come from a shift register, and each
  // addend and comparison operand is registered the step before, so that no
  // step decode or long wire from the merge sits ahead of a sum.
  always_comb begin
    case (kind_next)
      KIND_RESTART: lead = RESTART_EARLY_PS;
      KIND_ENABLE: lead = ENABLE_EARLY_PS;
      default: lead = ORPHAN_EARLY_PS;
    endcase
    sum = select_add(building, addend);
    raise = floor_valid & time_before(building, floor_time);
    adder_idle = at_step == '0;
    fresh_capture = !running & running_next & group_enable & adder_idle;
  end

  // CAP_TIME is the group's bound in the merge from a start on. It is the
  // base of the start, taken before any lead, until the proposal is queued,
  // and the proposal from then on. The proposal is raised above it, so
  // nothing that the merge releases meanwhile can lie at or above the
  // proposal.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_time <= '0;
      fresh_start <= 1'b0;
      offset_local <= '0;
      at_step <= '0;
      addend <= '0;
      floor_valid <= 1'b0;
      floor_time <= '0;
      building <= '0;
      proposal_time <= '0;
      cap_time <= '0;
      push <= 1'b0;
      push_number <= '0;
    end else begin
      // OFFSET comes from the far end of the die and changes only by register
      // writes, so we take it into a local register first.
      offset_local <= offset;

      // A start by the capture clock keeps the base of the cycle where the
      // clock was first seen running until its request. Otherwise the base
      // follows the idle adder.
      if (fresh_capture || (!fresh_start && adder_idle)) begin
        start_time <= sum;
      end
      if (fresh_capture) begin
        fresh_start <= 1'b1;
      end else if (start_request || !running) begin
        fresh_start <= 1'b0;
      end

      at_step <= {at_step[ANCHOR_STEP-1:1], build_start};

      if (build_start) begin
        building <= start_time;
      end else if (at_step[LEAD_STEP]) begin
        building <= sum;
      end else if (at_step[WAITING_STEP] || at_step[CAP_STEP] || at_step[LAST_STEP]) begin
        if (raise) begin
          building <= floor_time;
        end
      end else begin
        building <= chip_time;
      end

      if (build_start) begin
        addend <= lead;
      end else if (|at_step[LAST_STEP:LEAD_STEP]) begin
        addend <= TIME_BITS'(1);
      end else begin
        addend <= {{(TIME_BITS - 32){offset_local[31]}}, offset_local};
      end

      if (at_step[LEAD_STEP]) begin
        floor_valid <= bound_valid;
        floor_time <= bound_time;
      end else if (at_step[WAITING_STEP]) begin
        floor_valid <= bound_cap;
        floor_time <= cap_time;
      end else begin
        floor_valid <= last_valid;
        floor_time <= last_time;
      end

      // A start by the capture clock counts its marker as the next one. The
      // number is taken six cycles after the clock is seen running, once a
      // marker that the run before left due at this run's first or second
      // edge has crossed, and long before this run's own marker, written at
      // its fifth edge, can. The other kinds start from a marker already
      // counted.
      if (at_step[ANCHOR_STEP]) begin
        push_number <= markers_written + 3'(start_kind == KIND_RESTART);
      end

      // The proposal enters the queue one cycle after it is loaded, so that
      // the queue's write logic stays off the add.
      if (fresh_capture || at_step[ANCHOR_STEP]) begin
        proposal_time <= sum;
      end else if (start_request && !fresh_start) begin
        proposal_time <= start_time;
      end
      push <= at_step[ANCHOR_STEP];

      // The bound takes the proposal from the proposal register as it is
      // queued, since another load on the adder's sum missed the core clock.
      if (!bound_cap && start_request) begin
        cap_time <= start_time;
      end else if (push && start_kind != KIND_ORPHAN && !cap_shared) begin
        cap_time <= proposal_time;
      end
    end
  end

  // anchor queue
  // Entry 0 is the head, so anchor_time and anchor_number come straight from
  // registers and keep their values while the queue is empty. An entry serves
  // the markers from the one after the previous entry's last number up to its
  // own last number. A decision reported by the partition is applied before a
  // push in the same cycle.
  localparam int QUEUE_DEPTH = 4;

  logic [QUEUE_DEPTH-1:0]                 entry_valid;
  logic [QUEUE_DEPTH-1:0][TIME_BITS-1:0]  entry_proposal;
  logic [QUEUE_DEPTH-1:0][2:0]            entry_last;
  logic                                   take;
  logic                                   pop;
  logic [2:0]                             head_next;
  logic [QUEUE_DEPTH-1:0]                 taken_valid;
  logic [QUEUE_DEPTH-1:0][TIME_BITS-1:0]  taken_proposal;
  logic [QUEUE_DEPTH-1:0][2:0]            taken_last;
  logic [QUEUE_DEPTH-1:0]                 newest;
  logic [QUEUE_DEPTH-1:0]                 first_free;
  logic                                   newest_match;
  logic                                   replace;
  logic                                   extend;
  logic                                   append;
  logic [QUEUE_DEPTH-1:0]                 write_proposal;
  logic [QUEUE_DEPTH-1:0]                 write_last;

  // take
  assign take = taken_seen & entry_valid[0];
  assign pop = take & (anchor_number == entry_last[0]);

  always_comb begin
    head_next = take ? anchor_number + 3'd1 : anchor_number;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      taken_valid[i] = entry_valid[i] & !pop;
      taken_proposal[i] = entry_proposal[i];
      taken_last[i] = entry_last[i];
    end
    for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
      if (pop && entry_valid[i + 1]) begin
        taken_valid[i] = 1'b1;
        taken_proposal[i] = entry_proposal[i + 1];
        taken_last[i] = entry_last[i + 1];
      end
    end
  end

  // push after the take
  always_comb begin
    newest = taken_valid & ~(taken_valid >> 1);
    first_free = ~taken_valid & {taken_valid[QUEUE_DEPTH-2:0], 1'b1};
    newest_match = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      newest_match = newest_match | (newest[i] & (taken_last[i] == push_number));
    end
    replace = push & newest_match;
    extend = push & !newest_match & taken_valid[QUEUE_DEPTH-1];
    append = push & !newest_match & !taken_valid[QUEUE_DEPTH-1];
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      write_last[i] = (append & first_free[i]) | (extend & (i == QUEUE_DEPTH - 1));
      write_proposal[i] = write_last[i] | (replace & newest[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_proposal <= '0;
      entry_last <= '0;
      anchor_number <= 3'd0;
      anchor_overrun <= 1'b0;
    end else if (group_reset) begin
      // Entries left at a group reset are of runs that wrote no marker, so
      // the head goes back to the marker last taken.
      entry_valid <= '0;
      if (entry_valid[0]) begin
        anchor_number <= anchor_number - 3'd1;
      end
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        entry_valid[i] <= taken_valid[i] | (append & first_free[i]);
        entry_proposal[i] <= write_proposal[i] ? proposal_time : taken_proposal[i];
        entry_last[i] <= write_last[i] ? push_number : taken_last[i];
      end
      // An empty queue keeps showing the number of the marker last taken,
      // which no waiting marker carries, so a marker that arrives ahead of
      // its push waits for it.
      if (append && !taken_valid[0]) begin
        anchor_number <= anchor_number + 3'd1;
      end else if (taken_valid[0]) begin
        anchor_number <= head_next;
      end
      if (extend) begin
        anchor_overrun <= 1'b1;
      end
    end
  end

  assign anchor_time = entry_proposal[0];

  // the last marker number that a queued entry or a decision covers
  always_comb begin
    covered_number = anchor_number;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (entry_valid[i]) begin
        covered_number = entry_last[i];
      end
    end
  end

`ifndef SYNTHESIS
  // queue checks
  // A decision always finds its entry, and the waiting entries never share a
  // number, which holds while the starts keep to the specification's rule.
  // The checks start once our own reset has acted, since a chip that starts
  // without a reset runs from power-up values in the queue.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      if (taken_seen) begin
        assert (entry_valid[0]);
      end
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        for (int j = i + 1; j < QUEUE_DEPTH; j++) begin
          if (entry_valid[i] && entry_valid[j]) begin
            assert (entry_last[i] != entry_last[j]);
          end
        end
      end
    end
  end
`endif

endmodule
