// Capture FIFO of one pin: 256 words in a two-port SRAM, written on the
// capture clock and read on the gated core clock, with Gray pointers crossing
// through two-flop synchronizers. The read side prefetches: the SRAM output
// lands in a register beside the macro, and a two-word buffer behind it lets
// us issue one read per cycle while the consumer may stall at any time.
// Pointers and the prefetch state are cleared only by the chip reset.
module capture_fifo
  import tia_pkg::*;
(
  input  logic                       write_clk,
  input  logic                       write_rst_n,
  input  logic                       write_request,
  input  logic [FIFO_WORD_BITS-1:0]  write_word,
  output logic                       write_full,
  output logic                       write_words_full,
  input  logic                       read_clk,
  input  logic                       sync_clk,
  input  logic                       read_rst_n,
  input  logic                       read_ready,
  output logic                       head_valid,
  output logic [FIFO_WORD_BITS-1:0]  head_word,
  output logic                       idle
);

  localparam int POINTER_BITS = FIFO_ADDR_BITS + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // write pointer
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  write_pointer_next;
  logic [POINTER_BITS-1:0]  write_gray;
  logic [POINTER_BITS-1:0]  read_gray;
  logic [POINTER_BITS-1:0]  read_gray_synced;
  logic                     write_accept;

  logic [POINTER_BITS-1:0]  write_fill;

  assign write_full = write_gray == {~read_gray_synced[POINTER_BITS-1:POINTER_BITS-2], read_gray_synced[POINTER_BITS-3:0]};
  assign write_fill = write_pointer - from_gray(read_gray_synced);
  assign write_words_full = write_fill >= POINTER_BITS'(FIFO_WORD_LIMIT);
  assign write_accept = write_request & !write_full;
  assign write_pointer_next = write_pointer + POINTER_BITS'(1);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer_next);
    end
  end

  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_read_sync
    sync_bit #(
      .RESET_VALUE(1'b0)
    ) u_sync (
      .clk(write_clk),
      .rst_n(write_rst_n),
      .d(read_gray[bit_index]),
      .q(read_gray_synced[bit_index])
    );
  end

  // memory
  logic [POINTER_BITS-1:0]    read_pointer;
  logic                       read_issue;
  logic [FIFO_WORD_BITS-1:0]  memory_data;

  sram_2p_256x32 u_memory (
    .write_clk(write_clk),
    .write_enable(write_accept),
    .write_address(write_pointer[FIFO_ADDR_BITS-1:0]),
    .write_data(write_word),
    .read_clk(read_clk),
    .read_enable(read_issue),
    .read_address(read_pointer[FIFO_ADDR_BITS-1:0]),
    .read_data(memory_data)
  );

  // write pointer on the core clock
  // The synchronizer runs on the ungated clock like the published count's,
  // so the pointer is never older than the count when the clock comes back.
  logic [POINTER_BITS-1:0]  write_gray_synced;
  logic [POINTER_BITS-1:0]  write_pointer_synced;

  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_write_sync
    sync_bit #(
      .RESET_VALUE(1'b0)
    ) u_sync (
      .clk(sync_clk),
      .rst_n(read_rst_n),
      .d(write_gray[bit_index]),
      .q(write_gray_synced[bit_index])
    );
  end

  always_ff @(posedge sync_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_pointer_synced <= '0;
    end else begin
      write_pointer_synced <= from_gray(write_gray_synced);
    end
  end

  // prefetch
  // A word read at one edge is in memory_register after the next. At most
  // two words are held or on their way at any time, so a word arriving in
  // memory_register always finds a buffer slot.
  logic                       available;
  logic                       reading;
  logic [FIFO_WORD_BITS-1:0]  memory_register;
  logic                       memory_valid;
  logic [1:0]                 buffer_count;
  logic [FIFO_WORD_BITS-1:0]  buffer_head;
  logic [FIFO_WORD_BITS-1:0]  buffer_tail;
  logic                       pop;
  logic                       pop_buffer;
  logic                       append;
  logic [1:0]                 words_held;
  logic [1:0]                 buffer_slot;

  assign available = write_pointer_synced != read_pointer;
  assign head_valid = (buffer_count != 2'd0) | memory_valid;
  assign head_word = (buffer_count != 2'd0) ? buffer_head : memory_register;
  assign pop = read_ready & head_valid;
  assign pop_buffer = pop & (buffer_count != 2'd0);
  assign append = memory_valid & !(pop & (buffer_count == 2'd0));
  assign buffer_slot = buffer_count - {1'b0, pop_buffer};
  assign words_held = buffer_count + {1'b0, memory_valid} + {1'b0, reading} - {1'b0, pop};
  assign read_issue = available & (words_held <= 2'd1);
  assign idle = !available & !reading & !head_valid;

  always_ff @(posedge read_clk) begin
    memory_register <= memory_data;
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      reading <= 1'b0;
      memory_valid <= 1'b0;
      buffer_count <= '0;
    end else begin
      if (read_issue) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
        read_gray <= to_gray(read_pointer + POINTER_BITS'(1));
      end
      reading <= read_issue;
      memory_valid <= reading;
      buffer_count <= buffer_count - {1'b0, pop_buffer} + {1'b0, append};
    end
  end

  always_ff @(posedge read_clk) begin
    if (pop_buffer && buffer_count == 2'd2) begin
      buffer_head <= buffer_tail;
    end else if (append && buffer_slot == 2'd0) begin
      buffer_head <= memory_register;
    end
    if (append && buffer_slot == 2'd1) begin
      buffer_tail <= memory_register;
    end
  end

endmodule
