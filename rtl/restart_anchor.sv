// Restart anchor of one group. Both pins hold their restart markers until
// each has reached its marker with nothing else in its normalizer, so every
// edge from before the restart has been timed. We then take the later of the
// top's proposal and the latest of those edges plus 1 ps, and release both
// markers with it, so that the group's time never steps back even when it ran
// ahead of chip time. The edge term is left out once the group's clock has
// been gated, since every such edge has then reached the top, which covers it.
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

  // latest edge of the run, plus 1 ps
  // The pins are quiet while both wait, so this register has settled one cycle
  // after they both start waiting.
  logic                  floor_valid;
  logic [TIME_BITS-1:0]  floor_time;
  logic                  pin1_later;

  assign pin1_later = !last_edge_valid[0] | (last_edge_valid[1] & time_before(last_edge_time[0], last_edge_time[1]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_valid <= 1'b0;
      floor_time <= '0;
    end else begin
      floor_valid <= |last_edge_valid;
      floor_time <= (pin1_later ? last_edge_time[1] : last_edge_time[0]) + TIME_BITS'(1);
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
  // Every start brings a new proposal, so each decision after the first must
  // have a proposal change of its own to consume. A decision without one means
  // that a marker overtook the sequencer. Two markers queued behind a backlog
  // may both take the later of two proposals, which this allows.
  logic [TIME_BITS-1:0]  previous_proposal;
  logic                  decided_once;
  int                    unused_proposals;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_proposal <= '0;
      decided_once <= 1'b0;
      unused_proposals <= 0;
    end else begin
      previous_proposal <= proposal;
      if (decide) begin
        assert (!decided_once || unused_proposals > 0 || proposal != previous_proposal);
        decided_once <= 1'b1;
        unused_proposals <= decided_once ? unused_proposals - 1 + int'(proposal != previous_proposal) : 0;
      end else if (proposal != previous_proposal) begin
        unused_proposals <= unused_proposals + 1;
      end
    end
  end
`endif

endmodule
