// Edge history of one pin: a ring of 256 entries in a single-port SRAM,
// written with every edge that the merge sends. A ring read from the
// configuration bus takes the port first; the edge then waits in the holding
// register for the next cycle, and the merge stalls the pin only while that
// register is still full.
module edge_history
  import tia_pkg::*;
(
  input  logic                        clk,
  input  logic                        chip_rst_n,
  input  logic                        cfg_clk,
  input  logic                        write_valid,
  input  logic [TIME_BITS-1:0]        write_time,
  input  logic                        write_polarity,
  input  logic [1:0]                  write_width,
  output logic                        write_ready,
  input  logic                        read_request,
  input  logic [RING_INDEX_BITS-1:0]  read_entry,
  output logic [RING_ENTRY_BITS-1:0]  read_data,
  output logic [RING_INDEX_BITS-1:0]  ring_index,
  output logic                        busy
);

  // The holding register and the ring pointer sit under the chip reset: an
  // edge already sent is recorded even across a group reset, and a group
  // reset in mid-cycle never reaches the SRAM's write enable.
  logic                        hold_valid;
  logic [RING_ENTRY_BITS-1:0]  hold_entry;
  logic                        write_now;
  logic [RING_ENTRY_BITS-1:0]  memory_data;

  assign write_now = hold_valid & !read_request;
  assign write_ready = !hold_valid | !read_request;
  assign busy = hold_valid;

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      hold_valid <= 1'b0;
      ring_index <= '0;
    end else begin
      hold_valid <= write_valid | (hold_valid & read_request);
      if (write_now) begin
        ring_index <= ring_index + RING_INDEX_BITS'(1);
      end
    end
  end

  // entry {1, polarity, short, long, 0000, time}
  always_ff @(posedge clk) begin
    if (write_valid) begin
      hold_entry <= {1'b1, write_polarity, write_width[0], write_width[1], 4'b0, write_time};
    end
  end

  sram_1p_256x48 u_memory (
    .clk(clk),
    .enable(read_request | hold_valid),
    .write(write_now),
    .address(read_request ? read_entry : ring_index),
    .write_data(hold_entry),
    .read_data(memory_data)
  );

  // The read register runs on the ungated clock, so a read that the gated
  // clock did perform is still caught if the gate closes right after it.
  always_ff @(posedge cfg_clk) begin
    read_data <= memory_data;
  end

endmodule
