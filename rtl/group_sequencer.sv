// Enable, reset, clock-stop and anchor sequencing of one channel group.
// The capture clock counts as stopped after STOP_CYCLES core cycles without a
// change of the group's activity toggle and as running at its first change.
// At each start or restart we stall the merge for a few cycles, take the latest
// of chip time plus OFFSET, the last released time and the group's latest edge
// still waiting in the merge, and queue it under the number that the start's
// restart marker will carry. The partition decides the markers in order
// against the head entry and reports each decision, which moves the head on,
// so every run is timed with its own proposal while older runs still drain.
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
  output logic                  hold,
  output logic                  flush,

  // status
  output logic                  running,
  output logic                  drained_seen,
  output logic [7:0]            restart_count,
  output logic [TIME_BITS-1:0]  proposal_time,
  output logic                  anchor_overrun
);

  // The merge holds still from the first step through HOLD_LAST, so the last
  // released time is settled when we read it. The proposal is built one
  // operation a step and loaded at ANCHOR_STEP, and it enters the queue and
  // reaches the merge's comparison registers one cycle later. After a start
  // from the gated or reset state, the merge bounds the group by its anchor
  // for SETTLE_CYCLES more, long enough for the restart marker to pass the
  // partition's normalizers and refresh its watermark.
  localparam int STEP_BITS = 7;
  localparam int OFFSET_STEP = 1;
  localparam int LEAD_STEP = 2;
  localparam int LAST_STEP = 3;
  localparam int BOUND_STEP = 4;
  localparam int ANCHOR_STEP = 5;
  localparam int HOLD_LAST = 6;
  localparam int SETTLE_CYCLES = 64;
  localparam int SETTLE_LAST = HOLD_LAST + SETTLE_CYCLES;

  // A disabled group may still write a few words while the capture reset
  // crosses into its capture clock and its FIFO pointers cross back, so its
  // drained flag counts only once the capture reset has been held this long.
  localparam int QUIET_CYCLES = 16;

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
  logic [2:0]  start_number;

  assign markers_written[2] = marker_gray_sync[2];
  assign markers_written[1] = ^marker_gray_sync[2:1];
  assign markers_written[0] = ^marker_gray_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_last <= 1'b0;
      drained_seen <= 1'b0;
      taken_seen <= 1'b0;
    end else begin
      toggle_last <= toggle_sync;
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
  logic [STEP_BITS-1:0]  step;
  logic [STEP_BITS-1:0]  step_next;
  logic                  started;
  logic                  start_request;
  logic                  start_done;
  logic                  group_reset;
  logic                  gated;
  logic                  empty_start;

  always_comb begin
    start_request = group_enable & !group_reset & running & !started & !hold;
    start_done = hold & (step == STEP_BITS'(HOLD_LAST));
    if (start_request) begin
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
  logic [4:0]  capture_quiet;
  logic        disabled_drained;

  always_comb begin
    if (stop_seen) begin
      pulse_next = 4'(CAPTURE_RESET_CYCLES);
    end else if (pulse_count != '0) begin
      pulse_next = pulse_count - 4'd1;
    end else begin
      pulse_next = '0;
    end
    capture_hold_next = !group_enable | group_reset | (capture_hold & running & !start_done);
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
      group_reset_next = disabled_drained & queue_empty;
    end
    gated_next = !running & (gated | drained_seen);
    if (group_reset_next) begin
      clock_enable_next = group_enable | (reset_count_next != 3'(GROUP_RESET_CYCLES));
    end else begin
      clock_enable_next = !gated_next;
    end
    include_next = !group_reset_next & !gated_next & !disabled_drained;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= 3'(STOP_CYCLES);
      running <= 1'b0;
      start_number <= 3'd1;
      step <= '0;
      hold <= 1'b0;
      bound_cap <= 1'b0;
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
      // The number is taken while the capture side can write no marker, so
      // a start's own marker, written at its third capture edge, can never
      // be counted in it.
      if (!running_next || capture_hold) begin
        start_number <= markers_written + 3'd1;
      end
      step <= step_next;
      hold <= start_request | (hold & !start_done);
      bound_cap <= start_request ? empty_start : (bound_cap & (step_next != '0));
      empty_start <= group_reset | gated | (empty_start & !start_done);
      started <= running & group_enable & !group_reset & (started | start_done);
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
      // A run of one capture cycle can stop before its start is done, and it
      // still counts.
      if (start_done) begin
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
  // We take chip time in the cycle where the capture clock is first seen
  // running and move it to the start of the marker cycle k0, the third rising
  // capture edge, so that every kind of start is timed alike. The toggle is
  // seen about 11 ns after it flips. It flips from the first capture edge
  // after a restart, so k0 comes two 20 ns periods after that edge. After a
  // chip reset the toggle only begins one edge after k0, since the capture
  // side leaves the chip reset then. A start by the enable bit while the
  // clock already runs takes chip time at the request, and k0 follows it by
  // about 37 ns, once the capture reset has crossed into the capture clock.
  localparam logic [TIME_BITS-1:0] DETECT_PS = TIME_BITS'(10900);
  localparam logic [TIME_BITS-1:0] RESTART_LEAD_PS = TIME_BITS'(40000) - DETECT_PS;
  localparam logic [TIME_BITS-1:0] FIRST_LAG_PS = TIME_BITS'(20000) + DETECT_PS;
  localparam logic [TIME_BITS-1:0] ENABLE_LEAD_PS = TIME_BITS'(37000);

  // The proposal is held 1 ps early until its last step, so that the last
  // released time and the latest waiting edge enter their comparisons as
  // they are. The last step adds the 1 ps back.
  localparam logic [TIME_BITS-1:0] RESTART_EARLY_PS = RESTART_LEAD_PS - TIME_BITS'(1);
  localparam logic [TIME_BITS-1:0] FIRST_EARLY_PS = FIRST_LAG_PS + TIME_BITS'(1);
  localparam logic [TIME_BITS-1:0] ENABLE_EARLY_PS = ENABLE_LEAD_PS - TIME_BITS'(1);

  typedef enum logic [1:0] {
    LEAD_ENABLE,
    LEAD_FIRST,
    LEAD_RESTART
  } lead_kind_t;

  logic                  toggle_seen;
  logic                  first_run;
  logic [TIME_BITS-1:0]  start_time;
  logic                  start_restart;
  logic                  fresh_start;
  lead_kind_t            lead_kind;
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

  // We build the proposal in one register while the merge holds, a single
  // add or comparison a step, since a start is rare and each of them takes
  // most of a core cycle at the slow corner. Chip time at the start gets
  // OFFSET and the lead to k0 added, is raised to the last released time and
  // to the group's latest waiting edge, and gets its 1 ps back. The steps
  // come from a shift register, and each addend and comparison operand is
  // registered the step before, so that no step decode or long wire from the
  // merge sits ahead of a sum.
  always_comb begin
    case (lead_kind)
      LEAD_FIRST: lead = TIME_BITS'(0) - FIRST_EARLY_PS;
      LEAD_RESTART: lead = RESTART_EARLY_PS;
      default: lead = ENABLE_EARLY_PS;
    endcase
    sum = select_add(building, addend);
    raise = floor_valid & time_before(building, floor_time);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_time <= '0;
      start_restart <= 1'b0;
      fresh_start <= 1'b0;
      toggle_seen <= 1'b0;
      first_run <= 1'b1;
      lead_kind <= LEAD_ENABLE;
      offset_local <= '0;
      at_step <= '0;
      addend <= '0;
      floor_valid <= 1'b0;
      floor_time <= '0;
      building <= '0;
      proposal_time <= '0;
      push <= 1'b0;
    end else begin
      // OFFSET comes from the far end of the die and changes only by register
      // writes, so we take it into a local register first.
      offset_local <= offset;

      // A start by the capture clock takes chip time when the clock is first
      // seen running, which can come a few cycles before the start request,
      // or while the proposal of a run that already stopped is still built.
      if (!running && running_next && group_enable) begin
        start_time <= chip_time;
        start_restart <= toggle_seen;
        fresh_start <= 1'b1;
      end else if (start_request || !running) begin
        fresh_start <= 1'b0;
      end

      if (running_next) begin
        toggle_seen <= 1'b1;
      end

      if (start_request) begin
        building <= fresh_start ? start_time : chip_time;
        if (!fresh_start) begin
          lead_kind <= LEAD_ENABLE;
        end else if (start_restart) begin
          lead_kind <= LEAD_RESTART;
        end else begin
          lead_kind <= LEAD_FIRST;
        end
      end else if (at_step[OFFSET_STEP] || at_step[LEAD_STEP]) begin
        building <= sum;
      end else if ((at_step[LAST_STEP] || at_step[BOUND_STEP]) && raise) begin
        building <= floor_time;
      end

      at_step <= {at_step[ANCHOR_STEP-1:1], start_request};
      if (start_request) begin
        addend <= {{(TIME_BITS - 32){offset_local[31]}}, offset_local};
      end else if (at_step[LEAD_STEP - 1]) begin
        addend <= lead;
      end else begin
        addend <= TIME_BITS'(1);
      end
      if (at_step[LAST_STEP - 1]) begin
        floor_valid <= last_valid;
        floor_time <= last_time;
      end else begin
        floor_valid <= bound_valid;
        floor_time <= bound_time;
      end

      // The proposal enters the queue one cycle after it is loaded, so that
      // the queue's write logic stays off the add. Its marker waits for the
      // number meanwhile.
      if (at_step[ANCHOR_STEP]) begin
        proposal_time <= sum;
      end
      push <= at_step[ANCHOR_STEP];
      if (push) begin
        first_run <= 1'b0;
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
  logic [2:0]                             push_number;

  // After a chip reset the capture side writes its first marker one edge
  // before its toggle starts, so the count can already hold it at the push.
  // The first push after a chip reset therefore always takes number 1.
  assign push_number = first_run ? 3'd1 : start_number;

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
      entry_valid <= '0;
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
        anchor_number <= push_number;
      end else if (taken_valid[0]) begin
        anchor_number <= head_next;
      end
      if (extend) begin
        anchor_overrun <= 1'b1;
      end
    end
  end

  assign anchor_time = entry_proposal[0];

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
