// Restart anchor of one group. Both pins hold their restart markers until
// each has reached its marker with nothing else in its normalizer and both
// markers carry the number of the top's head entry, so every edge from before
// the restart has been timed and the proposal is the one of this run. We then
// take the later of that proposal and a floor, the latest of the run's edges
// plus 1 ps or the run's own anchor when it had no edge, release both markers
// with it, and report the decision to the top, which moves its queue on. The
// floor is left out once the group's clock has been gated, since every earlier
// edge has then reached the top, which covers it.
module restart_anchor
  import tia_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       chip_rst_n,
  input  logic                       gate_open,
  input  logic [TIME_BITS-1:0]       proposal,
  input  logic [2:0]                 anchor_number,
  input  logic [1:0]                 marker_waiting,
  input  logic [1:0][2:0]            marker_number,
  input  logic [1:0]                 marker_taken,
  input  logic [1:0]                 last_edge_valid,
  input  logic [1:0][TIME_BITS-1:0]  last_edge_time,
  output logic [1:0]                 marker_release,
  output logic [TIME_BITS-1:0]       restart_anchor,
  output logic                       anchor_taken
);

  // head number of the top's anchor queue
  // It is registered beside the proposal in group_regs, on the same clock and
  // reset, so the two always belong to one queue entry.
  logic [2:0]  head_number;

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      head_number <= '0;
    end else begin
      head_number <= anchor_number;
    end
  end

  // floor of the run
  // The pins are quiet while both wait, so these registers have settled one
  // cycle after they both start waiting. Edges of a run are never below its
  // anchor, so the anchor stands in for a run without edges.
  logic                  run_anchored;
  logic                  floor_valid;
  logic [TIME_BITS-1:0]  floor_time;
  logic                  pin1_later;
  logic [1:0][TIME_BITS-1:0]  edge_after;
  logic [TIME_BITS-1:0]  later_edge_after;

  assign pin1_later = !last_edge_valid[0] | (last_edge_valid[1] & time_before(last_edge_time[0], last_edge_time[1]));

  // Each pin's time plus 1 ps is formed beside the compare rather than behind
  // its select, which fans out to all 40 bits. The select is an AND-OR, since
  // synthesis shares two adders that feed one mux.
  assign edge_after[0] = last_edge_time[0] + TIME_BITS'(1);
  assign edge_after[1] = last_edge_time[1] + TIME_BITS'(1);
  assign later_edge_after = ({TIME_BITS{pin1_later}} & edge_after[1]) | ({TIME_BITS{!pin1_later}} & edge_after[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_valid <= 1'b0;
      floor_time <= '0;
    end else begin
      floor_valid <= (|last_edge_valid) | run_anchored;
      if (|last_edge_valid) begin
        floor_time <= later_edge_after;
      end else begin
        floor_time <= restart_anchor;
      end
    end
  end

  // gated since the last restart
  logic  gated_seen;
  logic  both_waiting;
  logic  number_match;
  logic  waiting_settled;
  logic  armed;
  logic  decide;
  logic  use_floor;
  logic  [1:0] taken;
  logic  [1:0] taken_next;

  assign both_waiting = &marker_waiting;
  assign number_match = (marker_number[0] == head_number) & (marker_number[1] == head_number);
  assign decide = both_waiting & waiting_settled & number_match & !armed;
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
      anchor_taken <= 1'b0;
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
      // The decision is reported only once both markers are taken, because
      // each normalizer reads the proposal as it takes its marker, and the
      // report moves the head on to the next run's proposal.
      anchor_taken <= armed & (&taken_next);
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
  // decision against the queue head
  // From a decision until its report the head's number and proposal stay
  // those that the decision used, so the report moves the queue past the
  // entry that timed this run.
  // The checks start once our own reset has acted, as in the sequencer.
  logic [2:0]            decided_number;
  logic [TIME_BITS-1:0]  decided_proposal;
  bit                    checks_armed = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_number <= '0;
      decided_proposal <= '0;
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      if (decide) begin
        assert (marker_number[0] == head_number && marker_number[1] == head_number);
        decided_number <= head_number;
        decided_proposal <= proposal;
      end
      if (armed) begin
        assert (head_number == decided_number);
        assert (proposal == decided_proposal);
      end
    end
  end
`endif

endmodule
