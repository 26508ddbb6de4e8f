`timescale 1ns/1ps

// Unit bench of ddr_event_rx: the published count on the core clock up to bit
// 22 of the coarse count, with capture resets that pause it, and the coarse
// count written with each word.
module ddr_event_rx_tb;
  import tia_pkg::*;

  localparam real CORE_HALF_NS = 3.636;
  localparam real CAPTURE_HALF_NS = 9.998;
  // Bit 22 is as far as a short run goes; a full wrap of the 24 bits takes four times as long.
  localparam longint CYCLES = (64'd1 << 22) + (64'd1 << 16);
  localparam longint LAG = 4;

  logic                            cap_clk;
  logic                            chip_rst_n;
  logic                            capture_rst_n;
  logic [EVENT_BITS-1:0]           cap_data;
  logic [1:0]                      write_full;
  logic [1:0]                      write_request;
  logic [1:0][FIFO_WORD_BITS-1:0]  write_word;
  logic [1:0]                      overflow_toggle;
  logic                            cap_toggle;
  logic [2:0]                      marker_gray;
  logic                            core_clk;
  logic                            core_rst_n;
  logic [COUNT_BITS-1:0]           published_count;

  ddr_event_rx dut (
    .cap_clk(cap_clk),
    .chip_rst_n(chip_rst_n),
    .capture_rst_n(capture_rst_n),
    .cap_data(cap_data),
    .write_full(write_full),
    .write_request(write_request),
    .write_word(write_word),
    .overflow_toggle(overflow_toggle),
    .cap_toggle(cap_toggle),
    .marker_gray(marker_gray),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .published_count(published_count)
  );

  int      errors;
  longint  counted;
  bit      counting;
  longint  cycle;
  longint  words_checked;
  longint  counts_checked;
  longint  pause_at[$];

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors > 20)
      $fatal(1, "UNIT FAIL ddr_event_rx: too many errors");
  endfunction

  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_NS) core_clk = !core_clk;
  end

  // The counter holds the count of the previous cycle, which is the one whose
  // words are written now, and counts only from the cycle after the capture
  // reset ends. The data change 1 ns after each edge, and only in the cycles
  // that carry an edge, since every extra delay costs simulation time.
  initial begin
    cap_clk = 1'b0;
    cap_data = '0;
    wait (chip_rst_n === 1'b1);
    forever begin
      bit [EVENT_BITS-1:0] pin0_event;
      bit [EVENT_BITS-1:0] pin1_event;
      #(CAPTURE_HALF_NS);
      cap_clk = 1'b1;
      if (counting)
        counted++;
      counting = capture_rst_n;
      cycle++;
      pin0_event = cycle % 4096 == 7 ? {1'b1, 1'b1, 6'(cycle)} : 8'h00;
      pin1_event = cycle % 4096 == 9 ? {1'b1, 1'b0, 6'(cycle)} : 8'h00;
      if (pin0_event != cap_data) begin
        #1.0;
        cap_data = pin0_event;
        #(CAPTURE_HALF_NS - 1.0);
      end else begin
        #(CAPTURE_HALF_NS);
      end
      check_words();
      check_count();
      cap_clk = 1'b0;
      if (pin1_event != cap_data) begin
        #1.0;
        cap_data = pin1_event;
      end
    end
  end

  // Both words of a cycle are written with the count of the cycle that launched them,
  // judged at the end of the high phase after their rising edge.
  function automatic void check_words();
    for (int pin = 0; pin < 2; pin++) begin
      if (write_request[pin] && write_word[pin][FIFO_WORD_BITS-1]) begin
        words_checked++;
        if (write_word[pin][COARSE_BITS-1:0] !== COARSE_BITS'(counted))
          fail($sformatf("pin %0d word written with count %06h, expected %06h", pin, write_word[pin][COARSE_BITS-1:0],
                         COARSE_BITS'(counted)));
      end
    end
  endfunction

  // published count, one to four capture cycles behind
  function automatic void check_count();
    if (core_rst_n && counted > LAG) begin
      counts_checked++;
      if (longint'(published_count) > counted || longint'(published_count) < counted - LAG)
        fail($sformatf("published count %012h, the capture side has counted %012h", published_count, counted));
    end
  endfunction

  initial begin
    errors = 0;
    counted = 0;
    counting = 0;
    cycle = 0;
    words_checked = 0;
    counts_checked = 0;
    write_full = '0;
    chip_rst_n = 1'b0;
    core_rst_n = 1'b0;
    capture_rst_n = 1'b0;
    #50.0;
    chip_rst_n = 1'b1;
    core_rst_n = 1'b1;
    @(negedge cap_clk);
    capture_rst_n = 1'b1;

    // capture resets of 16 cycles around the high bits
    pause_at = '{64'd1 << 17, (64'd1 << 21) + 5, (64'd1 << 22) - 3};
    foreach (pause_at[i]) begin
      wait (cycle == pause_at[i]);
      @(negedge cap_clk);
      capture_rst_n = 1'b0;
      repeat (16) @(negedge cap_clk);
      capture_rst_n = 1'b1;
    end
    wait (cycle == CYCLES);
    #100.0;

    if (longint'(published_count) < (64'd1 << 22) || words_checked < 1000 || counts_checked < CYCLES - 100)
      fail($sformatf("the run did not reach bit 22: published count %012h, %0d words and %0d counts checked",
                     published_count, words_checked, counts_checked));
    $display("ddr_event_rx: %0d capture cycles, %0d counted, published count %012h, %0d words checked",
             cycle, counted, published_count, words_checked);
    if (errors == 0) begin
      $display("UNIT PASS ddr_event_rx");
      $finish;
    end else begin
      $fatal(1, "UNIT FAIL ddr_event_rx: %0d errors", errors);
    end
  end

endmodule
