// DDR event receiver of one group. Pin 0's word, launched at the rising edge,
// is captured on the falling edge and pin 1's, launched at the falling edge,
// on the next rising edge; both are then written with the coarse count of the
// cycle that launched them, and the first word after a capture reset is a
// restart marker that carries a 3-bit marker number. The coarse count goes to
// the core side as a Gray count one capture cycle after the FIFO write pointer
// that covers the same cycle, where we extend it to COUNT_BITS by counting its
// wraps, and the count of markers written goes to the top as a Gray count.
module ddr_event_rx
  import tia_pkg::*;
(
  input  logic                             cap_clk,
  input  logic                             chip_rst_n,
  input  logic                             direct_rst_n,
  input  logic                             capture_request_n,
  input  logic [EVENT_BITS-1:0]            cap_data,
  input  logic [1:0]                       write_full,
  input  logic [1:0]                       write_words_full,
  output logic [1:0]                       write_request,
  output logic [1:0][FIFO_WORD_BITS-1:0]   write_word,
  output logic [1:0]                       overflow_toggle,
  output logic                             cap_toggle,
  output logic [2:0]                       marker_gray,
  input  logic                             core_clk,
  input  logic                             core_rst_n,
  output logic [COUNT_BITS-1:0]            published_count
);

  // Every register here is cleared only by the chip reset. The capture reset
  // acts as a synchronous clear, because an asynchronous one while the clock
  // runs would reach the write pointer and the coarse counter in the middle of
  // a cycle. The activity toggle and the register that takes the capture
  // reset request are cleared by the chip reset directly, and the rest
  // through the capture side's chip reset synchronizer.

  // event capture
  logic [EVENT_BITS-1:0]  pin0_capture;
  logic [EVENT_BITS-1:0]  pin0_aligned;
  logic [EVENT_BITS-1:0]  pin1_capture;

  always_ff @(negedge cap_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      pin0_capture <= '0;
    end else begin
      pin0_capture <= cap_data;
    end
  end

  always_ff @(posedge cap_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      pin0_aligned <= '0;
      pin1_capture <= '0;
    end else begin
      pin0_aligned <= pin0_capture;
      pin1_capture <= cap_data;
    end
  end

  // capture reset
  // The request comes from two synchronizer stages that it clears
  // asynchronously, so it can fall at any phase of cap_clk. Only this register
  // samples it, and every register below takes the clear from here, so all of
  // them see it in the same cycle. It has a whole capture cycle to settle.
  // It leaves the chip reset ahead of the synchronizer, whose stages hold the
  // request until then, so that the first run after a chip reset reaches its
  // marker cycle at the third edge, as every later run does.
  logic  capture_released;

  always_ff @(posedge cap_clk or negedge direct_rst_n) begin
    if (!direct_rst_n) begin
      capture_released <= 1'b0;
    end else begin
      capture_released <= capture_request_n;
    end
  end

  // coarse counter
  // counting is low in the marker cycle and high from the next one, so in
  // every cycle the counter holds the count of the previous cycle, which is
  // the cycle whose words are written now.
  logic                    counting;
  logic [COARSE_BITS-1:0]  cycle_count;
  logic [COARSE_BITS-1:0]  marker_count;

  always_ff @(posedge cap_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      counting <= 1'b0;
      cycle_count <= '0;
      marker_count <= '0;
    end else begin
      counting <= capture_released;
      if (counting) begin
        cycle_count <= cycle_count + COARSE_BITS'(1);
      end
      if (!counting) begin
        marker_count <= cycle_count;
      end
    end
  end

  // words and restart markers
  logic [1:0][EVENT_BITS-1:0]  aligned_event;
  logic [1:0]                  marker_pending;
  logic [1:0]                  marker_write;
  logic [1:0]                  marker_written;
  logic [2:0]                  marker_number;
  logic                        markers_done;
  logic [1:0]                  word_valid;
  logic [1:0]                  word_dropped;

  assign aligned_event[0] = pin0_aligned;
  assign aligned_event[1] = pin1_capture;

  // Words stop short of the FIFO's last entries, which are kept for markers,
  // so a marker finds room unless the top's anchor queue has overrun. A word
  // that meets the marker's write is dropped and counted.
  // The clock can stop in the cycle before a marker is due. That marker is
  // then written at the first edge of the next run, with the count and number
  // of the run that stopped, before the clear of the new run arrives, and the
  // top counts it for the run that stopped.
  for (genvar pin = 0; pin < 2; pin++) begin : g_pin
    assign marker_write[pin] = marker_pending[pin] & counting;
    assign word_valid[pin] = counting & aligned_event[pin][EVENT_BITS-1];
    assign write_request[pin] = marker_write[pin] | (word_valid[pin] & !write_words_full[pin]);
    assign word_dropped[pin] = word_valid[pin] & (marker_write[pin] | write_words_full[pin]);
    assign marker_written[pin] = marker_write[pin] & !write_full[pin];

    always_comb begin
      if (marker_write[pin]) begin
        write_word[pin] = {MARKER_EVENT[EVENT_BITS-1:3], marker_number, marker_count};
      end else begin
        write_word[pin] = {aligned_event[pin], cycle_count};
      end
    end

    always_ff @(posedge cap_clk or negedge chip_rst_n) begin
      if (!chip_rst_n) begin
        marker_pending[pin] <= 1'b1;
        overflow_toggle[pin] <= 1'b0;
      end else begin
        if (!capture_released) begin
          marker_pending[pin] <= 1'b1;
        end else if (marker_written[pin]) begin
          marker_pending[pin] <= 1'b0;
        end
        if (word_dropped[pin]) begin
          overflow_toggle[pin] <= !overflow_toggle[pin];
        end
      end
    end
  end

  // marker number
  // Both markers of a restart carry one number, which moves on once the last
  // of them is written. It is always one more than the count of markers
  // written, which is the number that the top expects for the next start.
  assign markers_done = (|marker_written) & ((marker_pending & ~marker_written) == 2'b00);

  always_ff @(posedge cap_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      marker_number <= 3'd1;
      marker_gray <= '0;
    end else if (markers_done) begin
      marker_number <= marker_number + 3'd1;
      marker_gray <= marker_number ^ (marker_number >> 1);
    end
  end

  // activity toggle
  // The toggle flips from the first rising edge of every run, the first one
  // after a chip reset included, however many edges the clock gave after the
  // reset. The top reads it only through a synchronizer.
  always_ff @(posedge cap_clk or negedge direct_rst_n) begin
    if (!direct_rst_n) begin
      cap_toggle <= 1'b0;
    end else begin
      cap_toggle <= !cap_toggle;
    end
  end

  // published count
  logic [COARSE_BITS-1:0]  published_gray;

  always_ff @(posedge cap_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      published_gray <= '0;
    end else begin
      published_gray <= cycle_count ^ (cycle_count >> 1);
    end
  end

  // published count on the core clock
  logic [COARSE_BITS-1:0]  published_gray_synced;
  logic [COARSE_BITS-1:0]  published_binary;
  logic [COARSE_BITS-1:0]  published_binary_next;
  logic                    published_wrapped;

  for (genvar bit_index = 0; bit_index < COARSE_BITS; bit_index++) begin : g_count_sync
    sync_bit #(
      .RESET_VALUE(1'b0)
    ) u_sync (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .d(published_gray[bit_index]),
      .q(published_gray_synced[bit_index])
    );
  end

  // Each binary bit is the parity of the Gray bits above it, written as its
  // own reduction so that no bit waits for a chain of 23 gates.
  for (genvar bit_index = 0; bit_index < COARSE_BITS; bit_index++) begin : g_count_binary
    assign published_binary_next[bit_index] = ^published_gray_synced[COARSE_BITS-1:bit_index];
  end

  // The count only moves forward, so a smaller value is a wrap.
  assign published_wrapped = published_binary < published_count[COARSE_BITS-1:0];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      published_binary <= '0;
      published_count <= '0;
    end else begin
      published_binary <= published_binary_next;
      published_count[COARSE_BITS-1:0] <= published_binary;
      if (published_wrapped) begin
        published_count[COUNT_BITS-1:COARSE_BITS] <= published_count[COUNT_BITS-1:COARSE_BITS] + (COUNT_BITS - COARSE_BITS)'(1);
      end
    end
  end

endmodule
