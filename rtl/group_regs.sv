// Group registers and configuration port, on the ungated core clock and
// cleared only by the chip reset, so a stopped or gated group can still be
// programmed and read. A request is registered, decoded in the next cycle and
// answered in the one after, two cycles after cfg_req. A ring read goes to the
// pin's history SRAM and is answered five cycles after cfg_req, with cfg_err
// when the group is gated or in reset or when the gated clock did not run for
// the read. Requests that arrive during a ring read are not answered. A
// PERIOD write sends the switch count to both normalizers, and a further one
// is refused while either pin still has the change pending.
module group_regs
  import tia_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,
  input  logic                             core_clk_en,
  input  logic [TIME_BITS-1:0]             anchor_time,
  input  logic                             core_rst_n,
  output logic                             clock_enable,
  output logic                             gate_open,
  output logic [TIME_BITS-1:0]             anchor,
  input  logic [COUNT_BITS-1:0]            published_count,
  input  logic                             count_snapshot,
  input  logic [1:0]                       marker_release,
  input  logic [1:0]                       period_pending,
  input  logic [1:0][COUNT_BITS-1:0]       base_anchor,
  input  logic [1:0][COUNT_BITS-1:0]       base_count,
  input  logic [1:0]                       base_settled,
  input  logic                             cfg_req,
  input  logic                             cfg_we,
  input  logic [9:0]                       cfg_addr,
  input  logic [31:0]                      cfg_wdata,
  output logic                             cfg_ack,
  output logic                             cfg_err,
  output logic [31:0]                      cfg_rdata,
  output logic [FIXED_BITS-1:0]            period,
  output logic [FIXED_BITS-1:0]            restart_period,
  output logic                             period_change,
  output logic [COUNT_BITS-1:0]            switch_count,
  output logic [FIXED_BITS-1:0]            bin,
  output logic [1:0][31:0]                 width_min,
  output logic [1:0][31:0]                 width_max,
  input  logic [1:0]                       overflow_toggle,
  input  logic [1:0]                       edge_normalized,
  input  logic [1:0][RING_INDEX_BITS-1:0]  ring_index,
  output logic [1:0]                       ring_read_request,
  output logic [RING_INDEX_BITS-1:0]       ring_read_entry,
  input  logic [1:0][RING_ENTRY_BITS-1:0]  ring_read_data,
  input  logic [1:0]                       fifo_idle,
  input  logic [1:0]                       pipeline_busy,
  input  logic [1:0]                       history_busy,
  input  logic                             merge_busy,
  output logic                             drained,
  output logic [1:0]                       st_overflow
);

  // boundary inputs
  // gate_was_open tells whether the gated clock had an edge at the last
  // clock edge, since the gate latches clock_enable in the low phase before.
  logic  gate_was_open;

  assign gate_open = clock_enable | test_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_enable <= 1'b1;
      gate_was_open <= 1'b1;
      anchor <= '0;
    end else begin
      clock_enable <= core_clk_en;
      gate_was_open <= gate_open;
      anchor <= anchor_time;
    end
  end

  // request registers
  logic         request_valid;
  logic         request_write;
  logic [9:0]   request_address;
  logic [31:0]  request_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      request_valid <= cfg_req;
      if (cfg_req) begin
        request_write <= cfg_we;
        request_address <= cfg_addr;
        request_data <= cfg_wdata;
      end
    end
  end

  // decode
  logic  ring_address;
  logic  ring_pin;
  logic  ring_busy;
  logic  ring_start;
  logic  ring_refused;
  logic  register_access;
  logic  write_access;
  logic  status_write;
  logic  period_write;
  logic  period_busy;
  logic  period_refused;

  assign ring_address = request_address[9];
  assign ring_pin = request_address[8];
  assign register_access = request_valid & !ring_busy & !(ring_address & !request_write);
  assign ring_start = request_valid & !ring_busy & ring_address & !request_write & gate_open & core_rst_n;
  assign ring_refused = request_valid & !ring_busy & ring_address & !request_write & !(gate_open & core_rst_n);
  assign write_access = register_access & request_write;
  assign status_write = write_access & (request_address == GROUP_STATUS);
  assign period_write = write_access & (request_address == GROUP_PERIOD);
  assign period_busy = period_change | (|period_pending);
  assign period_refused = period_write & period_busy;

  // overflow
  logic [1:0]        overflow_synced;
  logic [1:0]        overflow_previous;
  logic [1:0]        overflow_seen;
  logic [1:0]        overflow_sticky;
  logic [1:0][15:0]  overflow_count;

  for (genvar pin = 0; pin < 2; pin++) begin : g_overflow
    sync_bit #(
      .RESET_VALUE(1'b0)
    ) u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(overflow_toggle[pin]),
      .q(overflow_synced[pin])
    );

    assign overflow_seen[pin] = overflow_synced[pin] != overflow_previous[pin];

    // A drop in the cycle of a clearing write stays flagged.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        overflow_previous[pin] <= 1'b0;
        overflow_sticky[pin] <= 1'b0;
        overflow_count[pin] <= '0;
      end else begin
        overflow_previous[pin] <= overflow_synced[pin];
        if (overflow_seen[pin]) begin
          overflow_sticky[pin] <= 1'b1;
        end else if (status_write && request_data[pin]) begin
          overflow_sticky[pin] <= 1'b0;
        end
        if (overflow_seen[pin] && overflow_count[pin] != 16'hFFFF) begin
          overflow_count[pin] <= overflow_count[pin] + 16'd1;
        end
      end
    end
  end

  assign st_overflow = overflow_sticky;

  // edge counts
  logic [1:0][31:0]  edge_count;

  for (genvar pin = 0; pin < 2; pin++) begin : g_edge_count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        edge_count[pin] <= '0;
      end else if (edge_normalized[pin] && gate_was_open) begin
        edge_count[pin] <= edge_count[pin] + 32'd1;
      end
    end
  end

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period <= PERIOD_RESET;
      bin <= BIN_RESET;
      width_min <= '0;
      width_max <= '0;
    end else if (write_access) begin
      case (request_address)
        GROUP_PERIOD: begin
          if (!period_busy) begin
            period <= request_data[FIXED_BITS-1:0];
          end
        end
        GROUP_BIN: bin <= request_data[FIXED_BITS-1:0];
        GROUP_WIDTH_MIN0: width_min[0] <= request_data;
        GROUP_WIDTH_MAX0: width_max[0] <= request_data;
        GROUP_WIDTH_MIN1: width_min[1] <= request_data;
        GROUP_WIDTH_MAX1: width_max[1] <= request_data;
        default: ;
      endcase
    end
  end

  // period change
  // The switch count is taken from the published count of the cycle in
  // which the new PERIOD is written, and period_change tells the pins in the
  // next cycle. A pin that is gated or in reset then misses it and starts on
  // the new PERIOD at its next marker. restart_period holds the PERIOD of the
  // latest decision until both markers have taken it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_change <= 1'b0;
      switch_count <= '0;
      restart_period <= PERIOD_RESET;
    end else begin
      period_change <= period_write & !period_busy;
      if (period_write && !period_busy) begin
        switch_count <= published_count + COUNT_BITS'(3);
      end
      if (marker_release == 2'b00) begin
        restart_period <= period;
      end
    end
  end

  // count snapshot
  logic                   snapshot_request;
  logic [COUNT_BITS-1:0]  snap_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_request <= 1'b0;
      snap_count <= '0;
    end else begin
      snapshot_request <= count_snapshot;
      if (snapshot_request) begin
        snap_count <= published_count;
      end
    end
  end

  // time base in use
  // Both pins hold the same base once both have settled, so we show pin 0's.
  logic [COUNT_BITS-1:0]  shown_anchor;
  logic [COUNT_BITS-1:0]  shown_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shown_anchor <= '0;
      shown_count <= '0;
    end else if (&base_settled) begin
      shown_anchor <= base_anchor[0];
      shown_count <= base_count[0];
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (&base_settled) begin
      assert (base_anchor[0] == base_anchor[1] && base_count[0] == base_count[1]);
    end
  end
`endif

  // drained
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= (&fifo_idle) & !(|pipeline_busy) & !(|history_busy) & !merge_busy;
    end
  end

  // ring reads
  // ring_step[0] is the cycle in which the SRAM sees the read, ring_step[1]
  // the one in which its output settles and ring_step[2] the answer.
  logic [2:0]   ring_step;
  logic         ring_selected;
  logic         ring_performed;
  logic [15:0]  ring_high;

  assign ring_busy = |ring_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_step <= '0;
      ring_read_request <= '0;
      ring_read_entry <= '0;
      ring_selected <= 1'b0;
      ring_performed <= 1'b0;
    end else begin
      ring_step <= {ring_step[1:0], ring_start};
      ring_read_request <= {ring_start & ring_pin, ring_start & !ring_pin};
      if (ring_start) begin
        ring_read_entry <= request_address[RING_INDEX_BITS-1:0];
        ring_selected <= ring_pin;
      end
      if (ring_step[0]) begin
        ring_performed <= gate_open;
      end
    end
  end

  // answers
  logic [31:0]                 register_data;
  logic                        register_error;
  logic [RING_ENTRY_BITS-1:0]  ring_entry_data;

  assign ring_entry_data = ring_read_data[ring_selected];

  always_comb begin
    register_error = 1'b0;
    register_data = '0;
    case (request_address)
      GROUP_PERIOD: register_data = {8'b0, period};
      GROUP_BIN: register_data = {8'b0, bin};
      GROUP_WIDTH_MIN0: register_data = width_min[0];
      GROUP_WIDTH_MAX0: register_data = width_max[0];
      GROUP_WIDTH_MIN1: register_data = width_min[1];
      GROUP_WIDTH_MAX1: register_data = width_max[1];
      GROUP_STATUS: register_data = {28'b0, period_busy, drained, overflow_sticky};
      GROUP_OVERFLOW_COUNT: register_data = {overflow_count[1], overflow_count[0]};
      GROUP_RING_INDEX: register_data = {16'b0, ring_index[1], ring_index[0]};
      GROUP_EDGE_COUNT0: register_data = edge_count[0];
      GROUP_EDGE_COUNT1: register_data = edge_count[1];
      GROUP_RING_HIGH: register_data = {16'b0, ring_high};
      GROUP_ANCHOR_LO: register_data = shown_anchor[FRACTION_BITS+31:FRACTION_BITS];
      GROUP_ANCHOR_HI: register_data = {24'b0, shown_anchor[COUNT_BITS-1:FRACTION_BITS+32]};
      GROUP_SNAP_COUNT_LO: register_data = snap_count[31:0];
      GROUP_SNAP_COUNT_HI: register_data = {16'b0, snap_count[COUNT_BITS-1:32]};
      GROUP_ANCHOR_FRACTION: register_data = {24'b0, shown_anchor[FRACTION_BITS-1:0]};
      GROUP_BASE_COUNT_LO: register_data = shown_count[31:0];
      GROUP_BASE_COUNT_HI: register_data = {16'b0, shown_count[COUNT_BITS-1:32]};
      default: register_error = !ring_address;
    endcase
    if (period_refused) begin
      register_error = 1'b1;
    end
    if (request_write) begin
      register_data = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= '0;
      ring_high <= '0;
    end else begin
      cfg_ack <= register_access | ring_refused | ring_step[2];
      if (ring_step[2]) begin
        cfg_err <= !ring_performed;
        cfg_rdata <= ring_performed ? ring_entry_data[31:0] : 32'b0;
        if (ring_performed) begin
          ring_high <= ring_entry_data[RING_ENTRY_BITS-1:32];
        end
      end else if (ring_refused) begin
        cfg_err <= 1'b1;
        cfg_rdata <= '0;
      end else begin
        cfg_err <= register_error;
        cfg_rdata <= register_error ? 32'b0 : register_data;
      end
    end
  end

endmodule
