// Restart anchor of one group. Both pins hold their restart markers until
// each has reached its marker with nothing else in its normalizer, so every
// edge from before the restart has been timed. We then take the later of the
// top's proposal and a floor, the latest of the run's edges plus 1 ps or the
// run's own anchor when it had no edge, and release both markers with it. So
// the group's time never steps back, even when it ran ahead of chip time or
// restarted twice behind a backlog. The floor is left out once the group's
// clock has been gated, since every earlier edge has then reached the top,
// which covers it.
module restart_anchor
  import tia_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       chip_rst_n,
  input  logic                       gate_open,
  input  logic [TIME_BITS-1:0]       proposal,
  input  logic [1:0]                 marker_waiting,
  input  logic [1:0]                 marker_taken,
  input  logic [1:0]                 last_edge_valid,
  input  logic [1:0][TIME_BITS-1:0]  last_edge_time,
  output logic [1:0]                 marker_release,
  output logic [TIME_BITS-1:0]       restart_anchor
);

  // floor of the run
  // The pins are quiet while both wait, so these registers have settled one
  // cycle after they both start waiting. Edges of a run are never below its
  // anchor, so the anchor stands in for a run without edges.
  logic                  run_anchored;
  logic                  floor_valid;
  logic [TIME_BITS-1:0]  floor_time;
  logic                  pin1_later;

  assign pin1_later = !last_edge_valid[0] | (last_edge_valid[1] & time_before(last_edge_time[0], last_edge_time[1]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_valid <= 1'b0;
      floor_time <= '0;
    end else begin
      floor_valid <= (|last_edge_valid) | run_anchored;
      if (|last_edge_valid) begin
        floor_time <= (pin1_later ? last_edge_time[1] : last_edge_time[0]) + TIME_BITS'(1);
      end else begin
        floor_time <= restart_anchor;
      end
    end
  end

  // gated since the last restart
  logic  gated_seen;
  logic  both_waiting;
  logic  waiting_settled;
  logic  armed;
  logic  decide;
  logic  use_floor;
  logic  [1:0] taken;
  logic  [1:0] taken_next;

  assign both_waiting = &marker_waiting;
  assign decide = both_waiting & waiting_settled & !armed;
  assign use_floor = floor_valid & !gated_seen & time_before(proposal, floor_time);
  // We run on the free clock, so a marker counts as taken only in a cycle in
  // which the gated clock has an edge.
  assign taken_next = taken | (marker_taken & {2{gate_open}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gated_seen <= 1'b0;
      run_anchored <= 1'b0;
      waiting_settled <= 1'b0;
      armed <= 1'b0;
      taken <= '0;
    end else begin
      if (!gate_open) begin
        gated_seen <= 1'b1;
      end else if (decide) begin
        gated_seen <= 1'b0;
      end
      waiting_settled <= both_waiting & !armed;
      if (decide) begin
        run_anchored <= 1'b1;
      end
      if (decide) begin
        armed <= 1'b1;
        taken <= '0;
      end else if (armed && (&taken_next)) begin
        armed <= 1'b0;
        taken <= '0;
      end else if (armed) begin
        taken <= taken_next;
      end
    end
  end

  assign marker_release = {2{armed}} & ~taken;

  // The anchor stays readable across group resets, like the other group
  // registers.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      restart_anchor <= '0;
    end else if (decide) begin
      restart_anchor <= use_floor ? floor_time : proposal;
    end
  end

`ifndef SYNTHESIS
  // anchor handover race
  // Each decision after the first consumes one change of the proposal. A
  // decision with none left is allowed, since two starts can propose the same
  // time (both the last released time plus 1 ps), but then the proposal must
  // stay put for WATCH_CYCLES: a change in that time means that a marker
  // overtook the sequencer and took the proposal of the start before.
  localparam int WATCH_CYCLES = 16;

  logic [TIME_BITS-1:0]  previous_proposal;
  logic                  proposal_changed;
  logic                  decided_once;
  int                    unused_proposals;
  int                    watch;

  assign proposal_changed = proposal != previous_proposal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_proposal <= '0;
      decided_once <= 1'b0;
      unused_proposals <= 0;
      watch <= 0;
    end else begin
      previous_proposal <= proposal;
      if (watch > 0) begin
        assert (!proposal_changed);
        watch <= watch - 1;
      end
      if (decide) begin
        decided_once <= 1'b1;
        if (!decided_once) begin
          unused_proposals <= 0;
        end else if (unused_proposals > 0 || proposal_changed) begin
          unused_proposals <= unused_proposals - 1 + int'(proposal_changed);
        end else begin
          watch <= WATCH_CYCLES;
        end
      end else if (proposal_changed) begin
        unused_proposals <= unused_proposals + 1;
      end
    end
  end
`endif

endmodule
