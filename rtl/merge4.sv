// Four-way time-ordered merge of the partitions' edge streams.
// Each group's edges wait in an eight-entry queue that the partition fills
// against credits. A queue head leaves when its key (time, group, pin) is below
// the bound of every other group, which is that group's queue head or, with an
// empty queue, its watermark. We keep the pairwise comparisons of next cycle's
// heads in registers, one per possible release, so the loop is only an AND and
// a select.
module merge4
  import tia_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // partition edge streams
  input  logic [GROUPS-1:0]                   ev_valid,
  input  logic [GROUPS-1:0][TIME_BITS-1:0]    ev_time,
  input  logic [GROUPS-1:0]                   ev_pin,
  input  logic [GROUPS-1:0]                   ev_pol,
  input  logic [GROUPS-1:0][1:0]              ev_width,
  input  logic [GROUPS-1:0][TIME_BITS-1:0]    wm_time,
  output logic [GROUPS-1:0]                   ev_credit,

  // sequencer control
  input  logic [GROUPS-1:0]                   wm_include,
  input  logic [GROUPS-1:0]                   bound_cap,
  input  logic [GROUPS-1:0]                   cap_only,
  input  logic [GROUPS-1:0][TIME_BITS-1:0]    cap_time,
  input  logic [GROUPS-1:0]                   flush,

  // group state for the sequencers
  output logic [GROUPS-1:0]                   queue_empty,
  output logic [GROUPS-1:0]                   bound_valid,
  output logic [GROUPS-1:0][TIME_BITS-1:0]    bound_time,

  // released edges
  output logic                                rel_valid,
  output logic [TIME_BITS-1:0]                rel_time,
  output logic [2:0]                          rel_pin,
  output logic                                rel_pol,
  output logic [1:0]                          rel_width,

  // last released time
  input  logic [TIME_BITS-1:0]                chip_time,
  output logic                                last_valid,
  output logic [TIME_BITS-1:0]                last_time
);

  localparam int DEPTH = GROUP_CREDITS;
  localparam int FILL_BITS = 4;
  localparam int ENTRY_BITS = TIME_BITS + 4;
  localparam int PIN_BIT = TIME_BITS;
  localparam int POL_BIT = TIME_BITS + 1;

  // input registers
  // A group that starts or restarts can show a watermark from before the
  // start that lies above the new run's edges, so from the start until a
  // while after it the sequencer has us bound it by its CAP_TIME as well,
  // taken here into the watermark's input register. After a start from the
  // gated or reset state no edge is left from before it and its watermark is
  // stale, so CAP_TIME alone is the bound.
  logic [GROUPS-1:0]                  in_valid;
  logic [GROUPS-1:0][ENTRY_BITS-1:0]  in_entry;
  logic [GROUPS-1:0][TIME_BITS-1:0]   wm_in;
  logic [GROUPS-1:0]                  wm_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_entry <= '0;
      wm_in <= '0;
    end else begin
      in_valid <= ev_valid;
      for (int g = 0; g < GROUPS; g++) begin
        in_entry[g] <= {ev_width[g], ev_pol[g], ev_pin[g], ev_time[g]};
        if (bound_cap[g] && (cap_only[g] || time_before(cap_time[g], wm_time[g]))) begin
          wm_in[g] <= cap_time[g];
        end else begin
          wm_in[g] <= wm_time[g];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wm_active <= '0;
    end else begin
      wm_active <= wm_include & ~flush;
    end
  end

  // queues
  logic [GROUPS-1:0][DEPTH-1:0][ENTRY_BITS-1:0]  queue;
  logic [GROUPS-1:0][FILL_BITS-1:0]              fill;
  logic [GROUPS-1:0]                             head_valid;
  logic [GROUPS-1:0]                             in_write;
  logic [GROUPS-1:0]                             release_now;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      in_write[g] = in_valid[g] & ~flush[g];
    end
  end

  // Every queue register gets its next value both with and without a release,
  // and the release, which settles last in the loop, only picks one.
  logic [GROUPS-1:0][DEPTH-1:0][ENTRY_BITS-1:0]  keep_entry;
  logic [GROUPS-1:0][DEPTH-1:0][ENTRY_BITS-1:0]  shift_entry;
  logic [GROUPS-1:0][FILL_BITS-1:0]              keep_fill;
  logic [GROUPS-1:0][FILL_BITS-1:0]              shift_fill;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      keep_fill[g] = fill[g] + FILL_BITS'(in_write[g]);
      shift_fill[g] = fill[g] - FILL_BITS'(1) + FILL_BITS'(in_write[g]);
      for (int i = 0; i < DEPTH; i++) begin
        if (in_write[g] && fill[g] == FILL_BITS'(i)) begin
          keep_entry[g][i] = in_entry[g];
        end else begin
          keep_entry[g][i] = queue[g][i];
        end
        if (in_write[g] && (fill[g] - FILL_BITS'(1)) == FILL_BITS'(i)) begin
          shift_entry[g][i] = in_entry[g];
        end else if (i < DEPTH - 1) begin
          shift_entry[g][i] = queue[g][(i + 1) % DEPTH];
        end else begin
          shift_entry[g][i] = queue[g][i];
        end
      end
    end
  end

  // head_valid is fill != 0, kept in a flop of its own to start the loop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
      fill <= '0;
      head_valid <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (flush[g]) begin
          fill[g] <= '0;
          head_valid[g] <= 1'b0;
        end else if (release_now[g]) begin
          fill[g] <= shift_fill[g];
          head_valid[g] <= shift_fill[g] != '0;
        end else begin
          fill[g] <= keep_fill[g];
          head_valid[g] <= keep_fill[g] != '0;
        end
        queue[g] <= release_now[g] ? shift_entry[g] : keep_entry[g];
      end
    end
  end

  // next cycle's head, without and with a release now
  // Both times are formed one cycle ahead and registered, so the pairwise
  // compares start from flops instead of from a select on fill. The edge that
  // in_entry takes at this clock is still on the partition's port here.
  logic [GROUPS-1:0][TIME_BITS-1:0]  stay_time;
  logic [GROUPS-1:0][TIME_BITS-1:0]  move_time;
  logic [GROUPS-1:0][TIME_BITS-1:0]  stay_unreleased;
  logic [GROUPS-1:0][TIME_BITS-1:0]  move_unreleased;
  logic [GROUPS-1:0][TIME_BITS-1:0]  stay_released;
  logic [GROUPS-1:0][TIME_BITS-1:0]  move_released;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!flush[g] && keep_fill[g] != '0) begin
        stay_unreleased[g] = keep_entry[g][0][TIME_BITS-1:0];
      end else begin
        stay_unreleased[g] = ev_time[g];
      end
      if (!flush[g] && keep_fill[g] > FILL_BITS'(1)) begin
        move_unreleased[g] = keep_entry[g][1][TIME_BITS-1:0];
      end else begin
        move_unreleased[g] = ev_time[g];
      end
      if (!flush[g] && shift_fill[g] != '0) begin
        stay_released[g] = shift_entry[g][0][TIME_BITS-1:0];
      end else begin
        stay_released[g] = ev_time[g];
      end
      if (!flush[g] && shift_fill[g] > FILL_BITS'(1)) begin
        move_released[g] = shift_entry[g][1][TIME_BITS-1:0];
      end else begin
        move_released[g] = ev_time[g];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stay_time <= '0;
      move_time <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        stay_time[g] <= release_now[g] ? stay_released[g] : stay_unreleased[g];
        move_time[g] <= release_now[g] ? move_released[g] : move_unreleased[g];
      end
    end
  end

  // head order, ahead[g][h]: g's head goes before h's
  logic [GROUPS-1:0][GROUPS-1:0]  ahead;

  for (genvar g = 0; g < GROUPS; g++) begin : head_row
    assign ahead[g][g] = 1'b1;
    for (genvar h = g + 1; h < GROUPS; h++) begin : head_pair
      logic keep_keep;
      logic move_keep;
      logic keep_move;
      logic ordered;

      assign keep_keep = time_not_after(stay_time[g], stay_time[h]);
      assign move_keep = time_not_after(move_time[g], stay_time[h]);
      assign keep_move = time_not_after(stay_time[g], move_time[h]);

      // The choice is an AND-OR of the three compares rather than a mux. With a
      // mux, synthesis shares one comparator between two of them behind a select
      // on release_now, which puts the loop's release ahead of a 40-bit compare.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          ordered <= 1'b0;
        end else begin
          ordered <= (release_now[g] & move_keep) | (!release_now[g] & release_now[h] & keep_move) | (!release_now[g] & !release_now[h] & keep_keep);
        end
      end

      assign ahead[g][h] = ordered;
      assign ahead[h][g] = !ordered;
    end
  end

  // watermark order, below[g][h]: g's head clears h's watermark
  // A lower group's watermark is compared strictly, because that group may
  // still send an edge at exactly the same time, and it would sort first.
  logic [GROUPS-1:0][GROUPS-1:0]  below;

  for (genvar g = 0; g < GROUPS; g++) begin : mark_row
    for (genvar h = 0; h < GROUPS; h++) begin : mark_pair
      if (h == g) begin : own
        assign below[g][h] = 1'b1;
      end else begin : other
        logic stay_clear;
        logic move_clear;
        logic clear;

        if (h < g) begin : strict
          assign stay_clear = time_before(stay_time[g], wm_in[h]);
          assign move_clear = time_before(move_time[g], wm_in[h]);
        end else begin : equal
          assign stay_clear = time_not_after(stay_time[g], wm_in[h]);
          assign move_clear = time_not_after(move_time[g], wm_in[h]);
        end

        // an AND-OR for the same reason as the head order
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            clear <= 1'b0;
          end else begin
            clear <= (release_now[g] & move_clear) | (!release_now[g] & stay_clear);
          end
        end

        assign below[g][h] = clear;
      end
    end
  end

  // release select
  // A partition sends its edges in key order, so a queued head already bounds
  // everything that group can still send, and its watermark counts only while
  // its queue is empty. A stopped group's watermark freezes below the edges it
  // still holds, and with all its credits queued here that would deadlock.
  logic [GROUPS-1:0]  ready;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      ready[g] = head_valid[g];
      for (int h = 0; h < GROUPS; h++) begin
        if (head_valid[h]) begin
          ready[g] = ready[g] & ahead[g][h];
        end else begin
          ready[g] = ready[g] & (!wm_active[h] | below[g][h]);
        end
      end
    end
    release_now = ready;
  end

  // released edge
  logic [ENTRY_BITS-1:0]  selected;
  logic [1:0]             selected_group;

  always_comb begin
    selected = '0;
    for (int g = 0; g < GROUPS; g++) begin
      selected = selected | ({ENTRY_BITS{release_now[g]}} & queue[g][0]);
    end
    selected_group[0] = release_now[1] | release_now[3];
    selected_group[1] = release_now[2] | release_now[3];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      rel_time <= '0;
      rel_pin <= '0;
      rel_pol <= 1'b0;
      rel_width <= '0;
      ev_credit <= '0;
    end else begin
      rel_valid <= |release_now;
      if (|release_now) begin
        rel_time <= selected[TIME_BITS-1:0];
        rel_pin <= {selected_group, selected[PIN_BIT]};
        rel_pol <= selected[POL_BIT];
        rel_width <= selected[ENTRY_BITS-1 -: 2];
      end
      ev_credit <= release_now & ~flush;
    end
  end

  // last released time, absent once chip time has passed it by 2^38 ps
  logic [TIME_BITS-1:0]  last_age;
  logic                  last_expired;

  assign last_age = chip_time - last_time;
  assign last_expired = (last_age >> (TIME_BITS - 2)) == TIME_BITS'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_time <= '0;
    end else begin
      if (|release_now) begin
        last_time <= selected[TIME_BITS-1:0];
      end
      last_valid <= (|release_now) | (last_valid & !last_expired);
    end
  end

  // latest waiting edge for the restart anchor
  // We give the sequencer the group's latest edge here rather than its
  // earliest, so that a restarted group's anchor also clears the edges that
  // are still waiting. Edges still inside the partition are the partition's
  // own floor, and a watermark is no edge: an old one would alias after
  // 2^39 ps and pull the anchor back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_valid <= '0;
      bound_time <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        bound_valid[g] <= head_valid[g] | in_valid[g];
        if (in_valid[g]) begin
          bound_time[g] <= in_entry[g][TIME_BITS-1:0];
        end else begin
          bound_time[g] <= queue[g][fill[g] - FILL_BITS'(1)][TIME_BITS-1:0];
        end
      end
    end
  end

  assign queue_empty = ~head_valid & ~in_valid;

  // ordering checks
  // Released keys never decrease, each group sends in time order, and no edge
  // that a group sends lies below the watermark bound that the merge took from
  // it in the cycle before.
  // The checks start once our own reset has acted, because a chip that starts
  // without a reset runs from power-up values in the queues and the last
  // released time. Synthesis drops the flag with the assertions.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      if ((|release_now) && last_valid) begin
        assert (time_not_after(rel_time, selected[TIME_BITS-1:0]));
        assert (selected[TIME_BITS-1:0] != rel_time || {selected_group, selected[PIN_BIT]} >= rel_pin);
      end
      assert ((ready & (ready - GROUPS'(1))) == '0);
      for (int g = 0; g < GROUPS; g++) begin
        if (ev_valid[g] && wm_active[g]) begin
          assert (time_not_after(wm_in[g], ev_time[g]));
        end
        if (in_write[g] && !release_now[g]) begin
          assert (fill[g] < FILL_BITS'(DEPTH));
        end
        if (in_write[g] && fill[g] != '0) begin
          assert (time_not_after(queue[g][fill[g] - FILL_BITS'(1)][TIME_BITS-1:0], in_entry[g][TIME_BITS-1:0]));
        end
      end
    end
  end

endmodule
