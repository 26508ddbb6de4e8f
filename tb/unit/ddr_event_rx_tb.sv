`timescale 1ns/1ps

// Unit bench of ddr_event_rx. The count run takes the published count on the
// core clock up to bit 22 of the coarse count, with capture resets that pause
// it, the coarse count and the restart markers written with the words, and
// the word limit of the FIFO. The disable run drops the capture reset request
// at every phase of cap_clk, with the register that samples it seeing the fall
// at the first edge or one edge late, and checks that no marker is written.
module ddr_event_rx_tb;
  import tia_pkg::*;

  localparam real CORE_HALF_NS = 3.636;
  localparam real CAPTURE_HALF_NS = 9.998;
  // Bit 22 is as far as a short run goes; a full wrap of the 24 bits takes four times as long.
  localparam longint CYCLES = (64'd1 << 22) + (64'd1 << 16);
  localparam longint LAG = 4;

  // The FIFO reports its word limit from this cycle to WORD_LIMIT_LAST, and a
  // capture reset inside that window must still write its markers.
  localparam longint WORD_LIMIT_FIRST = 64'd40960;
  localparam longint WORD_LIMIT_LAST = 64'd53248;
  localparam longint WORD_LIMIT_PAUSE = 64'd45000;

  logic                            cap_clk;
  logic                            chip_rst_n;
  logic                            direct_rst_n;
  logic                            capture_request_n;
  logic [EVENT_BITS-1:0]           cap_data;
  logic [1:0]                      write_full;
  logic [1:0]                      write_words_full;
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
    .direct_rst_n(direct_rst_n),
    .capture_request_n(capture_request_n),
    .cap_data(cap_data),
    .write_full(write_full),
    .write_words_full(write_words_full),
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
  string   run_name;
  longint  counted;
  bit      released;
  bit      counting;
  longint  cycle;
  longint  words_checked;
  longint  counts_checked;
  longint  pause_at[$];
  bit      toggle_expected;
  int      toggles_checked;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors > 100)
      $fatal(1, "UNIT FAIL ddr_event_rx: too many errors");
  endfunction

  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_NS) core_clk = !core_clk;
  end

  // capture clock and front end
  // One register takes the capture reset request, and the counter counts from
  // the cycle after that register is released, holding the count of the
  // previous cycle, which is the one whose words are written now. The data
  // change 1 ns after each edge, and only in the cycles that carry an edge,
  // since every extra delay costs simulation time.
  initial begin
    cap_clk = 1'b0;
    cap_data = '0;
    wait (direct_rst_n === 1'b1);
    forever begin
      bit [EVENT_BITS-1:0] pin0_event;
      bit [EVENT_BITS-1:0] pin1_event;
      #(CAPTURE_HALF_NS);
      cap_clk = 1'b1;
      if (counting)
        counted++;
      counting = released;
      released = capture_request_n;
      toggle_expected = !toggle_expected;
      cycle++;
      pin0_event = run_name == "count" && cycle % 4096 == 7 ? {1'b1, 1'b1, 6'(cycle)} : 8'h00;
      pin1_event = run_name == "count" && cycle % 4096 == 9 ? {1'b1, 1'b0, 6'(cycle)} : 8'h00;
      if (pin0_event != cap_data) begin
        #1.0;
        cap_data = pin0_event;
        #(CAPTURE_HALF_NS - 1.0);
      end else begin
        #(CAPTURE_HALF_NS);
      end
      check_words();
      check_markers();
      if (run_name == "count") begin
        check_toggle();
        check_count();
      end
      cap_clk = 1'b0;
      if (pin1_event != cap_data) begin
        #1.0;
        cap_data = pin1_event;
      end
    end
  end

  // activity toggle, flipping from the first rising edge after the chip reset
  function automatic void check_toggle();
    toggles_checked++;
    if (cap_toggle !== toggle_expected)
      fail($sformatf("activity toggle %b at capture cycle %0d, expected %b", cap_toggle, cycle, toggle_expected));
  endfunction

  // words, judged at the end of the high phase after their rising edge
  // A word is written with the count of the cycle that launched it, which is
  // the cycle before this one, and a word that finds the FIFO at its word
  // limit is dropped and counted on the overflow toggle.
  longint      words_dropped[2];
  longint      overflow_flips[2];
  logic [1:0]  overflow_last;

  function automatic bit word_launched(int pin, longint launch_cycle);
    return run_name == "count" && launch_cycle % 4096 == (pin == 0 ? 7 : 9);
  endfunction

  function automatic void check_words();
    for (int pin = 0; pin < 2; pin++) begin
      if (overflow_toggle[pin] !== overflow_last[pin])
        overflow_flips[pin]++;
      overflow_last[pin] = overflow_toggle[pin];
      if (write_request[pin] && write_word[pin][FIFO_WORD_BITS-1]) begin
        words_checked++;
        if (write_words_full[pin])
          fail($sformatf("pin %0d word written while the FIFO is at its word limit", pin));
        if (write_word[pin][COARSE_BITS-1:0] !== COARSE_BITS'(counted))
          fail($sformatf("pin %0d word written with count %06h, expected %06h", pin, write_word[pin][COARSE_BITS-1:0],
                         COARSE_BITS'(counted)));
      end
      if (counting && word_launched(pin, cycle - 1) && write_words_full[pin])
        words_dropped[pin]++;
    end
  endfunction

  // restart markers
  // Each start writes one marker on each pin, with the count held while the
  // counter stood still and the number of the start, and the count of
  // markers on marker_gray moves on by one. No marker is written without a
  // start. A marker written after a disable is reported once for that
  // disable and then counted as a start, so that the next starts are judged
  // on their own.
  int  starts;
  int  markers_seen;
  int  marker_words[2];
  bit  disabled;
  bit  disable_marker[2];
  bit  disable_count_moved;

  function automatic logic [2:0] gray_to_binary(logic [2:0] gray);
    return {gray[2], ^gray[2:1], ^gray};
  endfunction

  function automatic void check_markers();
    for (int pin = 0; pin < 2; pin++) begin
      if (write_request[pin] && !write_word[pin][FIFO_WORD_BITS-1]) begin
        marker_words[pin]++;
        if (disabled)
          disable_marker[pin] = 1'b1;
        else if (marker_words[pin] > starts)
          fail($sformatf("pin %0d marker %0d written after %0d starts", pin, marker_words[pin], starts));
        if (write_word[pin][FIFO_WORD_BITS-1:COARSE_BITS+3] !== MARKER_EVENT[EVENT_BITS-1:3])
          fail($sformatf("pin %0d marker word %08h", pin, write_word[pin]));
        if (write_word[pin][COARSE_BITS+2:COARSE_BITS] !== 3'(marker_words[pin]))
          fail($sformatf("pin %0d marker carries number %0d, expected %0d", pin, write_word[pin][COARSE_BITS+2:COARSE_BITS],
                         3'(marker_words[pin])));
        if (run_name == "count" && write_word[pin][COARSE_BITS-1:0] !== COARSE_BITS'(counted))
          fail($sformatf("pin %0d marker written with count %06h, expected %06h", pin, write_word[pin][COARSE_BITS-1:0],
                         COARSE_BITS'(counted)));
      end
    end
    if (int'(gray_to_binary(marker_gray)) != markers_seen % 8) begin
      markers_seen++;
      if (disabled)
        disable_count_moved = 1'b1;
      else if (markers_seen > starts)
        fail($sformatf("marker count moved to %0d after %0d starts", markers_seen, starts));
      if (int'(gray_to_binary(marker_gray)) != markers_seen % 8)
        fail($sformatf("marker count jumped to %0d", gray_to_binary(marker_gray)));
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

  // The capture side's chip reset leaves its synchronizer at the third rising
  // edge, and the activity toggle and the request register leave it directly.
  task automatic chip_reset();
    chip_rst_n = 1'b0;
    direct_rst_n = 1'b0;
    core_rst_n = 1'b0;
    capture_request_n = 1'b0;
    #50.0;
    direct_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (3) @(posedge cap_clk);
    chip_rst_n = 1'b1;
  endtask

  task automatic start();
    @(negedge cap_clk);
    starts++;
    capture_request_n = 1'b1;
  endtask

  task automatic wait_markers(string what);
    for (int waited = 0; waited < 8 && (markers_seen < starts || marker_words[1] < starts); waited++)
      @(negedge cap_clk);
    if (markers_seen != starts || marker_words[0] != starts || marker_words[1] != starts)
      fail($sformatf("%s: %0d and %0d marker words and a marker count of %0d after %0d starts", what,
                     marker_words[0], marker_words[1], markers_seen, starts));
  endtask

  // disable of a running group
  // The request falls at the given time into the capture cycle. With skewed
  // set, the register that samples it keeps its old value through the first
  // rising edge after the fall, as if the fall reached it one edge later than
  // the other flops of the capture side. It is forced to a copy of the
  // request that the bench moves on just after the second edge, so that the
  // forced and the clocked value agree at the release.
  logic  skewed_value;
  int    bad_disables[2];

  function automatic string seen_text(bit skewed);
    if (skewed)
      return "one edge late";
    return "on time";
  endfunction

  /* verilator lint_off ZERODLY */
  task automatic disable_at(real into_cycle, bit skewed);
    @(posedge cap_clk);
    #(into_cycle);
    if (!counting)
      fail("bench: the group was not counting at the disable");
    disabled = 1'b1;
    if (skewed) begin
      skewed_value = 1'b1;
      force dut.capture_released = skewed_value;
    end
    capture_request_n = 1'b0;
    if (skewed) begin
      @(posedge cap_clk);
      @(posedge cap_clk);
      #0.1;
      skewed_value = 1'b0;
      #0.1;
      release dut.capture_released;
      #0.1;
      if (dut.capture_released !== 1'b0)
        fail("bench: the skewed register did not take the fall at the second edge");
    end
    repeat (8) @(posedge cap_clk);
    @(negedge cap_clk);
    disabled = 1'b0;
    if (disable_marker[0] || disable_marker[1] || disable_count_moved) begin
      bad_disables[skewed]++;
      fail($sformatf("disable at %0.2f ns into the capture cycle, request seen %s: marker written on pin 0 %b, pin 1 %b, marker count moved %b",
                     into_cycle, seen_text(skewed), disable_marker[0], disable_marker[1], disable_count_moved));
      starts++;
    end
    disable_marker = '{1'b0, 1'b0};
    disable_count_moved = 1'b0;
  endtask
  /* verilator lint_on ZERODLY */

  initial begin
    errors = 0;
    counted = 0;
    released = 0;
    counting = 0;
    cycle = 0;
    words_checked = 0;
    counts_checked = 0;
    toggle_expected = 1'b0;
    toggles_checked = 0;
    words_dropped = '{0, 0};
    overflow_flips = '{0, 0};
    overflow_last = 2'b00;
    starts = 0;
    markers_seen = 0;
    marker_words = '{0, 0};
    disabled = 1'b0;
    disable_marker = '{1'b0, 1'b0};
    disable_count_moved = 1'b0;
    bad_disables = '{0, 0};
    write_full = '0;
    write_words_full = '0;
    if (!$value$plusargs("run=%s", run_name))
      run_name = "count";
    chip_reset();

    if (run_name == "count") begin
      start();
      wait_markers("first start after the chip reset");

      // word limit, with a capture reset of 16 cycles inside it
      wait (cycle == WORD_LIMIT_FIRST);
      write_words_full = 2'b11;
      wait (cycle == WORD_LIMIT_PAUSE);
      @(negedge cap_clk);
      capture_request_n = 1'b0;
      repeat (16) @(negedge cap_clk);
      start();
      wait_markers("start at the word limit");
      wait (cycle == WORD_LIMIT_LAST);
      write_words_full = 2'b00;

      // capture resets of 16 cycles around the high bits
      pause_at = '{64'd1 << 17, (64'd1 << 21) + 5, (64'd1 << 22) - 3};
      foreach (pause_at[i]) begin
        wait (cycle == pause_at[i]);
        @(negedge cap_clk);
        capture_request_n = 1'b0;
        repeat (16) @(negedge cap_clk);
        start();
        wait_markers("start after a pause");
      end
      wait (cycle == CYCLES);
      #100.0;

      if (longint'(published_count) < (64'd1 << 22) || words_checked < 1000 || counts_checked < CYCLES - 100)
        fail($sformatf("the run did not reach bit 22: published count %012h, %0d words and %0d counts checked",
                       published_count, words_checked, counts_checked));
      for (int pin = 0; pin < 2; pin++) begin
        if (words_dropped[pin] < 2 || overflow_flips[pin] != words_dropped[pin])
          fail($sformatf("pin %0d: %0d words dropped at the word limit, %0d overflow toggles", pin, words_dropped[pin],
                         overflow_flips[pin]));
      end
      $display("ddr_event_rx count: %0d capture cycles, %0d counted, published count %012h, %0d words checked, %0d and %0d dropped at the word limit, %0d starts",
               cycle, counted, published_count, words_checked, words_dropped[0], words_dropped[1], starts);

    end else if (run_name == "disable") begin
      start();
      wait_markers("first start after the chip reset");
      repeat (8) @(posedge cap_clk);

      // a disable every 0.5 ns of the capture cycle, seen on time and one edge late
      for (int phase = 0; phase < 40; phase++) begin
        for (int skewed = 0; skewed < 2; skewed++) begin
          disable_at(0.25 + 0.5 * phase, skewed == 1);
          start();
          wait_markers($sformatf("start after a disable at %0.2f ns, seen %s", 0.25 + 0.5 * phase, seen_text(skewed == 1)));
          repeat (6) @(posedge cap_clk);
        end
      end
      $display("ddr_event_rx disable: disables that wrote a marker or moved the marker count: %0d of 40 seen on time, %0d of 40 seen one edge late",
               bad_disables[0], bad_disables[1]);

    end else begin
      fail($sformatf("unknown run %s", run_name));
    end

    if (run_name == "count" && toggles_checked < 1000)
      fail($sformatf("only %0d toggles checked", toggles_checked));
    if (errors == 0) begin
      $display("UNIT PASS ddr_event_rx %s", run_name);
      $finish;
    end else begin
      $fatal(1, "UNIT FAIL ddr_event_rx %s: %0d errors", run_name, errors);
    end
  end

endmodule
