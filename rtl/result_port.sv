// Result port: sends each handed-over record bank as bytes on res_clk.
// The control runs on core_clk and finds the res_clk phase by watching a
// res_clk toggle. It changes state only on the core edges in the middle of a
// res_clk cycle, so the res_clk data registers always sample settled values.
// The forwarded clock comes from a falling-edge core_clk register, so the data
// change half a core cycle after its rise.
module result_port
  import tia_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   res_clk,
  input  logic                   rst_n,

  input  logic                   drain_start,
  input  logic [8:0]             drain_count,
  input  logic [RECORD_BITS-1:0] drain_data,
  output logic                   drain_idle,
  output logic                   drain_read,
  output logic [7:0]             drain_address,

  output logic [7:0]             res_data_q,
  output logic                   res_valid_q,
  output logic                   res_clk_q
);

  // res_clk phase
  logic res_phase;
  logic phase_seen;
  logic res_edge_next;

  always_ff @(posedge res_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_phase <= 1'b0;
    end else begin
      res_phase <= ~res_phase;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_seen <= 1'b0;
    end else begin
      phase_seen <= res_phase;
    end
  end

  // The copy catches up with the toggle one core cycle after each res_clk
  // edge, so they agree exactly in the cycle that ends on the next one.
  assign res_edge_next = phase_seen == res_phase;

  // forwarded clock
  always_ff @(negedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_clk_q <= 1'b0;
    end else begin
      res_clk_q <= res_edge_next;
    end
  end

  // bank sequencing
  logic       first_wait;
  logic       sending;
  logic [2:0] byte_index;
  logic [8:0] records_left;
  logic       step;
  logic       last_byte;
  logic       last_record;
  logic       next_read;

  assign step = ~res_edge_next;
  assign last_byte = byte_index == 3'd7;
  assign last_record = records_left == 9'd1;

  // The next record is read on the res_clk edge that sends byte 7, so its
  // data reach drain_data on the following middle edge.
  assign next_read = sending & step & (byte_index == 3'd6) & ~last_record;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_idle <= 1'b1;
      drain_read <= 1'b0;
      drain_address <= '0;
      first_wait <= 1'b0;
      sending <= 1'b0;
      byte_index <= '0;
      records_left <= '0;
    end else begin
      drain_read <= drain_start | next_read;
      if (drain_start) begin
        drain_idle <= 1'b0;
        drain_address <= '0;
        records_left <= drain_count;
      end else if (drain_read) begin
        drain_address <= drain_address + 8'd1;
      end
      if (drain_read && !sending) begin
        first_wait <= 1'b1;
      end else if (first_wait && step) begin
        first_wait <= 1'b0;
        sending <= 1'b1;
      end else if (sending && step) begin
        byte_index <= byte_index + 3'd1;
        if (last_byte) begin
          records_left <= records_left - 9'd1;
        end
        if (last_byte && last_record) begin
          sending <= 1'b0;
          drain_idle <= 1'b1;
        end
      end
    end
  end

  // result bytes, most significant first
  always_ff @(posedge res_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data_q <= '0;
      res_valid_q <= 1'b0;
    end else begin
      res_data_q <= sending ? drain_data[RECORD_BITS-1-8*byte_index -: 8] : '0;
      res_valid_q <= sending;
    end
  end

`ifndef SYNTHESIS
  // hold exception of the result bytes
  // The SDC drops hold from core_clk into the byte registers, so what they
  // sample must never change at a core edge that is also a res_clk edge.
  logic [RECORD_BITS+3:0]  byte_source;
  logic [RECORD_BITS+3:0]  byte_source_before;
  logic                    res_edge_before;

  assign byte_source = {sending, byte_index, sending ? drain_data : '0};

  // The check starts with the first reset, since power-up values are not judged,
  // and skips the first cycle after each reset, whose values before were taken
  // in reset or at power-up.
  bit                      checks_armed = 1'b0;
  logic                    reset_before;

  always_ff @(posedge core_clk) begin
    byte_source_before <= byte_source;
    res_edge_before <= res_edge_next;
    reset_before <= !rst_n;
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
    if (checks_armed && rst_n && !reset_before && res_edge_before) begin
      assert (byte_source == byte_source_before);
    end
  end
`endif

endmodule
