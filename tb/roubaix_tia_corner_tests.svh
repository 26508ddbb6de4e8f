  // Corner cases of starts, the anchor queue and the time base registers, included in roubaix_tia_tb

  // After a chip reset, group 1 is enabled while its clock runs, and the clock's last edge
  // comes 30 to 50 ns after bit 55 of the frame, where the write lands. The start is taken
  // while the clock still counts as running, and the capture reset releases only once it has
  // stopped, so the start writes no marker. The restart then takes marker number 1 again and
  // replaces its proposal. Every group runs about 300 us below time zero, so that
  // times and watermarks have bit 39 set while the groups stream into the merge, and group 0
  // lags the others by 1 us, so that their edges wait for its watermark.
  task automatic starts_below_zero();
    int epoch;

    for (int g = 0; g < 4; g++)
      if (cap_running[g])
        stop_clock(g);
    for (int g = 0; g < 4; g++)
      wait_stopped(g);
    wait_ns(32.0 * core_period_ns + 0.01);
    apply_reset(8);
    start_clock(1);
    for (int g = 0; g < 4; g++)
      spi_write(offset_address(g), g == 0 ? -32'sd300_000_000 : -32'sd299_000_000);

    fork
      set_ctrl(4'hF, 1, 0, 0);
      begin
        wait (spi_request == 1);
        wait_ns(50.0 + 55.0 * 2.0 * SPI_HALF_NS + 30.0);
        stop_clock_after(1, cap_cycle[1] + 1);
      end
    join
    wait_stopped(1);

    // The write ends after the stop, so the bench enters the start by the enable itself.
    epoch = model.start_epoch(1, spi_write_cap_cycle[1], 0, spi_write_cycle, spi_write_cap_cycle[1], spi_write_time);
    model.no_marker(1, epoch);
    wait_ns(32.0 * core_period_ns + 0.01);
    start_groups(4'hF);
    for (int g = 0; g < 4; g++)
      read_anchor(g, ANCHOR_CHIP);
    check(REG_RESTART_COUNT);
    put_traffic(4'hF, 100, 15);
    checkpoint("starts below time zero", NO_DROPS);
    check_status();
  endtask

  // ANCHOR, ANCHOR_FRACTION and BASE_COUNT keep their values across a group reset. The group
  // restarts first, so that its base count is not 0.
  task automatic base_across_group_reset(int g);
    int registers[5] = '{GREG_ANCHOR_LO, GREG_ANCHOR_HI, GREG_ANCHOR_FRACTION, GREG_BASE_COUNT_LO, GREG_BASE_COUNT_HI};
    bit [31:0] kept[5];
    bit [31:0] value;
    bit error;

    stop_clock(g);
    wait_stopped(g);
    wait_ns(32.0 * core_period_ns + 0.01);
    start_clock(g);
    read_anchor(g);
    put_toggle(g, 0, next_cycle(g, 2), random_range(0, 63));
    put_toggle(g, 1, next_cycle(g, 3), random_range(0, 63));
    checkpoint($sformatf("group %0d restarted before its disable", g), NO_DROPS);
    read_base(g);
    foreach (registers[i])
      spi_read(group_address(g, registers[i]), kept[i], error);

    stop_clock(g);
    wait_stopped(g);
    spi_write(REG_CTRL, model.ctrl & ~(32'd1 << g));
    wait_ns(3000.0);
    ring_read(g, 0, 0, 1, 0, "ring read in group reset");
    foreach (registers[i]) begin
      spi_read(group_address(g, registers[i]), value, error);
      if (error || value != kept[i])
        fail($sformatf("group %0d register %03h reads %08h in group reset, %08h before it", g, registers[i], value, kept[i]));
    end

    spi_write(REG_CTRL, model.ctrl | (32'd1 << g));
    start_clock(g);
    read_anchor(g);
    put_toggle(g, 0, next_cycle(g, 2), random_range(0, 63));
    checkpoint($sformatf("group %0d after a group reset", g), NO_DROPS);
  endtask

  // Five starts of group g while the markers of the first still wait, so that the fifth
  // finds the anchor queue full. The group runs 100 us ahead of chip time from the run before
  // them, so the edges of that run, and the markers behind them, wait about that long. Each
  // proposal is read in its own run. The fifth replaces the fourth's in the newest entry,
  // which then serves both markers, and STATUS flags the overrun. An OFFSET write while
  // that entry waits must not move it.
  task automatic queue_overrun(int g);
    longint c;
    int fourth;
    bit [31:0] data;
    bit error;

    stop_clock(g);
    wait_stopped(g);
    wait_ns(1000.0);
    spi_write(offset_address(g), 32'sd100_000_000);
    start_clock(g);
    read_anchor(g);
    c = next_cycle(g, 4);
    void'(put_burst(g, 0, c, 64));
    void'(put_burst(g, 1, c, 64));
    stop_clock_after(g, c + 67);
    wait_stopped(g);
    wait_ns(32.0 * core_period_ns + 0.01);

    for (int i = 0; i < 4; i++) begin
      start_reading_proposal(g);
      stop_clock_after(g, run_first_cycle[g] + 9);
      wait_stopped(g);
      wait_ns(32.0 * core_period_ns + 0.01);
    end

    fourth = model.current_epoch(g);
    start_clock(g);
    model.overtake(g, fourth);
    void'(put_burst(g, 0, first_allowed[g], 4));
    void'(put_burst(g, 1, first_allowed[g], 4));
    spi_read(group_address(g, GREG_EDGE_COUNT0), data, error);
    $display("group %0d: pin 0 had normalized %0d of its 64 edges before the restarts %0.1f ns after the fifth start", g,
             data - model.pin_edges[2 * g], spi_read_time - run_start_time[g]);
    if (int'(data - model.pin_edges[2 * g]) >= 64)
      stimulus_error($sformatf("group %0d: the markers of the first restart were no longer queued after the fifth", g));
    read_anchor(g);
    spi_write(offset_address(g), 32'sd130_000_000);
    check_status();
    checkpoint($sformatf("anchor queue overrun in group %0d", g), NO_DROPS, 150.0);
    check(REG_RESTART_COUNT);

    stop_clock(g);
    wait_stopped(g);
    wait_ns(1000.0);
    spi_write(offset_address(g), 0);
    start_clock(g);
    read_anchor(g);
  endtask

  // Pin 1's edges wait in its FIFO behind stages that hold nothing while pin 0 waits at its
  // marker, as in the last case of the queued run, but here each carries the restart's marker
  // number in the low bits of its fine code, where a marker word holds its number. Only a
  // marker at the head of pin 1's FIFO may count as waiting.
  task automatic edges_like_a_marker(int g);
    longint c;
    int number;

    stop_clock(g);
    wait_stopped(g);
    spi_write(offset_address(g), 32'sd4_000_000);
    start_clock(g);
    read_anchor(g);
    spi_write(offset_address(g), 0);
    number = 1;
    foreach (model.epochs[g][e])
      if (model.epochs[g][e].has_marker)
        number++;
    c = next_cycle(g, 4);
    for (int k = 0; k < 14; k++)
      put_toggle(g, 1, c + 2 * k, 8 * random_range(0, 7) + number % 8);
    stop_clock_after(g, c + 30);
    wait_stopped(g);
    wait_ns(32.0 * core_period_ns + 0.01);
    start_clock(g);
    read_anchor(g);
    checkpoint($sformatf("restart with pin 1's waiting edges showing marker number %0d", number % 8), NO_DROPS, 80.0);
  endtask

  // Group g restarts twice inside its drain with its times below zero, where bit 37 of every
  // time is set, and up to 2 us ahead of group 0 and of chip time, so that its last edges wait
  // above the proposal and the partition's floor sets the anchor. Pin 1's burst ends last in
  // the first run and pin 0's in the second.
  task automatic floor_below_zero(int g);
    longint c;
    int epoch;
    time_ps_t proposal;
    time_ps_t anchor;

    stop_clock(g);
    wait_stopped(g);
    wait_ns(1000.0);
    spi_write(offset_address(g), -32'sd298_000_000);
    start_clock(g);
    read_anchor(g);
    spi_write(offset_address(g), -32'sd300_000_000);
    for (int last = 1; last >= 0; last--) begin
      c = next_cycle(g, 4);
      void'(put_burst(g, 0, c + (last == 1 ? 9 : 10), 20));
      void'(put_burst(g, 1, c + (last == 0 ? 5 : 6), 24));
      stop_clock_after(g, c + 33);
      wait_stopped(g);
      wait_ns(32.0 * core_period_ns + 0.01);
      start_clock(g);
      epoch = model.current_epoch(g);
      void'(put_burst(g, 0, first_allowed[g], 3));
      void'(put_burst(g, 1, first_allowed[g], 3));
      read_anchor(g);
      checkpoint($sformatf("restart below zero inside the drain, pin %0d last", last), NO_DROPS, 80.0);

      proposal = model.epochs[g][epoch].proposal;
      anchor = model.epochs[g][epoch].anchor;
      $display("group %0d restart below zero, pin %0d last: anchor %010h, %0d ps above the proposal", g, last, anchor,
               anchor - proposal);
      if (!model.epochs[g][epoch].anchor_known || !earlier(proposal, anchor) || !anchor[37])
        stimulus_error($sformatf("group %0d restart below zero: anchor %010h is not a floor above the proposal %010h with bit 37 set",
                                 g, anchor, proposal));
    end
  endtask

  // Runs of exactly four capture cycles
  // Group 1 stops and then gives exactly four capture edges with valid 0. Group 2 is disabled
  // with its clock running, enabled again, and gives its last capture edge 23 to 26 core
  // cycles after bit 55 of that write, which leaves four edges after its capture reset
  // releases. Whether either run writes a marker is open. Both groups then run twice more,
  // more than 6 us apart, with edges from their fifth cycle, while group 0 streams. Every
  // later run must be timed with its own proposal and released, and group 0 must not wait.
  task automatic four_cycle_runs();
    longint last;
    realtime target;
    real gap;
    bit [31:0] data;
    bit error;

    // group 1 stopped, group 2 disabled with its clock running
    stop_clock(1);
    wait_stopped(1);
    set_ctrl(4'b1011, 1, 0, 0);
    wait_ns(2000.0);

    // four edges after a stop
    marker_open[1] = 1;
    start_reading_proposal(1);
    stop_clock_after(1, run_first_cycle[1] + 3);

    // four edges after an enable
    fork
      set_ctrl(4'hF, 1, 0, 0);
      begin
        wait (command == COMMAND_WRITE);
        wait (spi_request == 1);
        target = $realtime + 50.0 + 55.0 * 2.0 * SPI_HALF_NS + 24.5 * core_period_ns;
        last = cycle_at(2, target);
        if (target - rise_time_of(2, last) > cap_half_ns[2])
          last++;
        stop_clock_after(2, last);
      end
    join
    wait_stopped(1);
    wait_stopped(2);
    marker_open[1] = 0;
    gap = (rise_time_of(2, cap_cycle[2]) - spi_write_time) / core_period_ns;
    $display("group 2 enabled with its clock running, last capture edge %0.1f core cycles after bit 55", gap);
    if (gap < 23.0 || gap > 26.0)
      stimulus_error($sformatf("group 2's last capture edge came %0.1f core cycles after bit 55 of its enable", gap));

    // The write ends after the stop, so the bench enters the start by the enable itself.
    void'(model.start_epoch(2, spi_write_cap_cycle[2], 0, spi_write_cycle, spi_write_cap_cycle[2], spi_write_time));
    read_anchor(2);

    // later runs, with group 0 streaming during the first
    for (int run = 0; run < 2; run++) begin
      for (int g = 1; g <= 2; g++) begin
        wait_ns(6000.0 - ($realtime - cap_stopped_time[g]));
        start_reading_proposal(g);
        void'(put_burst(g, 0, first_allowed[g], 6));
        void'(put_burst(g, 1, first_allowed[g] + 2, 6));
        stop_clock_after(g, run_first_cycle[g] + 23);
        if (run == 0 && g == 1)
          for (int pin = 0; pin < 2; pin++)
            void'(put_stream(0, pin, next_cycle(0, 4), 300, 30, 0));
      end
      wait_stopped(1);
      wait_stopped(2);
      if (run == 0) begin
        spi_read(REG_EDGE_COUNT, data, error);
        check_streaming(data, spi_read_time, 1500.0);
      end
    end
    checkpoint("runs after runs of four capture cycles", NO_DROPS);
    check(group_address(1, GREG_EDGE_COUNT0));
    check(group_address(2, GREG_EDGE_COUNT0));
  endtask

  // Restarts while one pin's FIFO is full
  // Group 2 runs 50 us behind chip time, so the merge holds group 1's edges back. Pin 0 of
  // group 1 sends 300 edges at one per capture cycle and pin 1 none, so pin 0's FIFO fills
  // and the last words are dropped. Group 1 restarts twice while that FIFO is still full,
  // the first run with a few edges on pin 1 and the second with none. Once group 2 is
  // disabled the backlog drains, and two more runs carry edges on both pins. The burst keeps
  // one polarity and makes no records, while every later edge but the first of its pin in a
  // run is a short pulse and makes a width record that shows its time. Only the words that
  // found the FIFO full may be lost, and they must be the last of the burst.
  localparam int FULL_BURST = 300;

  task automatic restart_with_full_fifo();
    longint c;
    realtime burst_start;
    int dropped;
    int kept;
    int sent;
    bit [31:0] normalized;
    bit [31:0] data;
    bit error;

    for (int g = 0; g < 4; g++)
      if (cap_running[g])
        stop_clock(g);
    for (int g = 0; g < 4; g++)
      wait_stopped(g);
    apply_reset(random_range(8, 16));
    spi_write(offset_address(2), -32'sd50_000_000);
    spi_write(group_address(1, GREG_WIDTH_MIN0), 32'h7FFF_FFFF);
    spi_write(group_address(1, GREG_WIDTH_MIN1), 32'h7FFF_FFFF);
    set_ctrl(4'b0110, 0, 1, 0);
    start_reading_proposal(2);
    start_reading_proposal(1);

    // the burst
    c = next_cycle(1, 4);
    burst_start = $realtime;
    for (int i = 0; i < FULL_BURST; i++)
      put_edge(1, 0, c + i, pin_level[2], random_range(0, 63));
    stop_clock(1);
    wait_stopped(1);
    spi_read(group_address(1, GREG_OVERFLOW_COUNT), data, error);
    dropped = data[15:0];
    kept = FULL_BURST - dropped;
    spi_read(group_address(1, GREG_EDGE_COUNT0), normalized, error);
    $display("group 1 pin 0: %0d of %0d burst edges dropped, %0d normalized at the end of the burst", dropped, FULL_BURST, normalized);
    if (dropped == 0)
      stimulus_error("the burst did not fill pin 0's FIFO of group 1");
    model.drop_last(2, dropped, burst_start);

    // a run with edges on pin 1 only, and one without edges
    start_reading_proposal(1);
    void'(put_burst(1, 1, first_allowed[1], 4));
    stop_clock_after(1, run_first_cycle[1] + 19);
    wait_stopped(1);
    wait_ns(32.0 * core_period_ns + 0.01);
    start_clock(1);
    stop_clock_after(1, run_first_cycle[1] + 29);
    spi_read(group_address(1, GREG_EDGE_COUNT0), data, error);
    if (data != normalized)
      stimulus_error($sformatf("pin 0's FIFO of group 1 drained to %0d edges before the second restart", data));
    read_anchor(1);

    // the backlog drains, then two runs on both pins
    set_ctrl(4'b0010, 0, 1, 0);
    wait_ns(4000.0);
    sent = FULL_BURST;
    for (int run = 0; run < 2; run++) begin
      wait_stopped(1);
      wait_ns(32.0 * core_period_ns + 0.01 - ($realtime - cap_stopped_time[1]));
      start_reading_proposal(1);
      sent += put_burst(1, 0, first_allowed[1], 6);
      void'(put_burst(1, 1, first_allowed[1] + 1, 6));
      stop_clock_after(1, run_first_cycle[1] + 29);
    end
    wait_stopped(1);
    checkpoint("restarts while one pin's FIFO is full", NO_DROPS, 80.0, 1);
    $display("group 1 pin 0: %0d edges sent, %0d released, %0d counted as dropped", sent, model.pin_edges[2], dropped);
    check(group_address(1, GREG_OVERFLOW_COUNT));
    check(group_address(1, GREG_STATUS));

    // The last burst edge kept is in the ring, read while the clock runs, since a gated group
    // refuses ring reads.
    wait_ns(32.0 * core_period_ns + 0.01 - ($realtime - cap_stopped_time[1]));
    start_clock(1);
    check(ring_address(1, 0, (kept - 1) % RING_ENTRIES));
    stop_clock(1);
    wait_stopped(1);
  endtask

  // First starts after a chip reset
  // Every capture clock runs through a chip reset of 8 cycles. Groups 1 to 3 then give 1, 2
  // and 3 capture edges and stop, while group 0 runs on. CTRL then enables all four, so group
  // 0 starts by its enable bit and the others by their clocks. Each sends an edge on pin 0
  // in 12 capture cycles, from cycle 5 of a run started by its clock, stops and restarts
  // with the same edges. An edge's time less chip time at the edge must agree between the
  // first start and the restart within one core cycle, the alignment known after a start.
  function automatic real start_alignment(int g);
    real sum;
    int count;
    int epoch;
    epoch = model.current_epoch(g);
    sum = 0.0;
    count = 0;
    foreach (model.released[i])
      if (model.released[i].group == g && model.released[i].epoch == epoch) begin
        realtime at;
        at = rise_time_of(g, model.released[i].cycle) + real'(model.released[i].fine) * real'(BIN_RESET) / 256000.0;
        sum += real'(model.released[i].at) - (at - origin_time) * real'(CHIP_STEP_RESET) / 65536.0 / core_period_ns;
        count++;
      end
    if (count == 0)
      stimulus_error($sformatf("no edge of group %0d in its latest run", g));
    return count == 0 ? 0.0 : sum / real'(count);
  endfunction

  task automatic first_starts_after_reset();
    real first[4];
    real again[4];
    bit clear;

    stop_clock(2);
    wait_stopped(2);
    wait_ns(32.0 * core_period_ns + 0.01);
    cap_half_ns[2] = 10.002;
    for (int g = 0; g < 4; g++)
      if (!cap_running[g])
        start_clock(g);

    // A capture edge within 1.5 ns of the core edge that ends the reset may count either way.
    clear = 0;
    for (int attempt = 0; attempt < 4 && !clear; attempt++) begin
      apply_reset(8);
      wait (origin_time > reset_release_time);
      clear = 1;
      for (int g = 1; g < 4; g++)
        if ($realtime - rise_time_of(g, cap_cycle[g]) < 1.5 || rise_time_of(g, cap_cycle[g] + 1) - $realtime < 1.5)
          clear = 0;
    end
    if (!clear)
      stimulus_error("every chip reset ended within 1.5 ns of a capture edge");
    for (int g = 1; g < 4; g++)
      stop_clock_after(g, cap_cycle[g] + g);
    for (int g = 1; g < 4; g++)
      wait_stopped(g);

    set_ctrl(4'hF, 1, 0, 0);
    for (int i = 0; i < 12; i++)
      put_toggle(0, 0, first_allowed[0] + i, random_range(0, 63));
    for (int g = 1; g < 4; g++) begin
      start_reading_proposal(g);
      for (int i = 0; i < 12; i++)
        put_toggle(g, 0, first_allowed[g] + i, random_range(0, 63));
      stop_clock(g);
    end
    read_anchor(0);

    // The ring of a gated group can't be read, so group 0 runs until its k0 is known.
    resolve_k0(0, 0);
    stop_clock(0);
    checkpoint("first starts after a chip reset", NO_DROPS);
    for (int g = 0; g < 4; g++)
      first[g] = start_alignment(g);

    for (int g = 0; g < 4; g++) begin
      wait_stopped(g);
      start_reading_proposal(g);
      for (int i = 0; i < 12; i++)
        put_toggle(g, 0, first_allowed[g] + i, random_range(0, 63));
      stop_clock(g);
    end
    checkpoint("restarts after the first starts", NO_DROPS);
    for (int g = 0; g < 4; g++) begin
      string kind;
      again[g] = start_alignment(g);
      kind = g == 0 ? "start by its enable bit" : $sformatf("start after %0d capture edges since the chip reset", g);
      $display("group %0d %s: edge time less chip time %0.1f ns, after its restart %0.1f ns", g, kind, first[g] / 1000.0,
               again[g] / 1000.0);
      if (first[g] - again[g] > 1000.0 * core_period_ns || again[g] - first[g] > 1000.0 * core_period_ns)
        fail($sformatf("group %0d %s is timed %0.1f ns from its restart, more than one core cycle", g, kind,
                       (first[g] - again[g]) / 1000.0));
    end
  endtask

  // Gated starts against a sparse stream
  // Group 1 starts 24 times from the gated state with OFFSET[1] 400 ns below zero, while
  // group 0 alone sends an edge in every fourth capture cycle and groups 2 and 3 are stopped.
  // The starts step through those 80 ns of group 0's stream, so that around some start each
  // core cycle gets one of group 0's edges. Group 1's first edge lies 40 ns after its
  // proposal, between two edges of group 0, and the trace records show the order.
  task automatic gated_starts_against_stream();
    for (int g = 1; g < 4; g++)
      if (cap_running[g])
        stop_clock(g);
    for (int g = 1; g < 4; g++)
      wait_stopped(g);
    if (!cap_running[0]) begin
      wait_ns(32.0 * core_period_ns + 0.01 - ($realtime - cap_stopped_time[0]));
      start_clock(0);
      read_anchor(0);
    end
    set_ctrl(4'hF, 1, 0, 0);
    spi_write(offset_address(1), -32'sd400_000);
    wait_ns(1500.0);

    for (int i = 0; i < 24; i++) begin
      longint first;
      realtime target;
      while (command_claimed)
        @(posedge core_clk);
      first = next_cycle(0, 100);
      for (int j = 0; j < 20; j++)
        put_toggle(0, 0, first + 4 * j, random_range(0, 63));

      // The clock starts 1350 ns after the call, 200 ns before bit 15 of the proposal read.
      target = rise_time_of(0, first + 40) + real'(i) * 80.0 / 24.0;
      wait_ns(target - 1350.0 - $realtime);
      start_reading_proposal(1);
      put_toggle(1, 0, first_allowed[1], 0);
      stop_clock_after(1, first_allowed[1] + 4);
      wait_stopped(1);
      wait_ns(6000.0 - ($realtime - run_start_time[1]));
    end
    checkpoint("gated starts against a sparse stream", NO_DROPS);
    spi_write(offset_address(1), 0);
  endtask

  // Restarts that keep the bound of the run before
  // With CHIP_STEP at a quarter of its reset value, chip time falls behind the groups' times.
  // Group 2 starts from the gated state with OFFSET[2] chosen to put it a stepped lead ahead
  // of group 0, sends edges for 2 us, stops after six quiet capture cycles and restarts 32
  // core cycles later while its edges still wait in the top for group 0's bound. The restart
  // is timed from the floor, 1 ps after its last edge, and its first edge comes 40 ns later.
  // Group 0 sends edges on both pins from 20 ns to 160 ns after that last edge, and the
  // trace records show the order.
  localparam int BOUND_TRIALS = 16;
  localparam int BOUND_LEAD_FIRST = 230;
  localparam int BOUND_LEAD_STEP = 10;

  task automatic restart_keeping_bound();
    int epoch;
    int base_epoch;
    longint last;
    longint cycle;
    int fine;
    realtime start_at;
    time_ps_t group_time;
    time_ps_t chip_time;
    time_ps_t predicted;
    longint offset;

    for (int g = 1; g < 4; g++)
      if (cap_running[g])
        stop_clock(g);
    for (int g = 1; g < 4; g++)
      wait_stopped(g);
    spi_write(REG_CHIP_STEP, CHIP_STEP_RESET / 4);
    wait_ns(1500.0);

    for (int i = 0; i < BOUND_TRIALS; i++) begin
      longint lead;
      lead = 1000 * longint'(BOUND_LEAD_FIRST + i * BOUND_LEAD_STEP);

      // OFFSET[2] for a proposal of group 0's time plus the lead, at the start 1,350 ns
      // after the write, which ends 6,550 ns from here
      while (command_claimed)
        @(posedge core_clk);
      start_at = $realtime + 6550.0 + 1350.0;
      epoch = model.current_epoch(0);
      group_time = model.time_of(0, epoch, cycle_at(0, start_at), 0);
      chip_time = chip_time_low(core_cycle + longint'((start_at - $realtime) / core_period_ns));
      offset = longint'($signed(group_time - chip_time)) + lead - 36372;
      spi_write(offset_address(2), 32'(offset));
      start_reading_proposal(2);
      base_epoch = model.current_epoch(2);

      // the run with the lead, its last edge in cycle k0 + 96 and six quiet cycles
      for (int pin = 0; pin < 2; pin++)
        void'(put_stream(2, pin, first_allowed[2], 90, 20, 0));
      last = model.epochs[2][base_epoch].cycle_k0 + 96;
      put_toggle(2, 0, last, 0);
      stop_clock_after(2, last + 6);

      // group 0's edges after that last edge, from the predicted proposal
      predicted = group_time + time_ps_t'(lead) + time_ps_t'(96 * 20000);
      model.cycle_for_time(0, epoch, predicted + 40'd20000, cycle, fine);
      for (longint c = cycle; c < cycle + 7; c++)
        for (int pin = 0; pin < 2; pin++)
          put_toggle(0, pin, c, random_range(0, 63));

      // the restart, with its first edge on pin 0 at fine code 0
      wait_stopped(2);
      wait_ns(32.0 * core_period_ns + 0.01);
      start_clock(2);
      put_toggle(2, 0, first_allowed[2], 0);
      put_toggle(2, 1, first_allowed[2] + 2, random_range(0, 63));
      stop_clock_after(2, first_allowed[2] + 6);
      read_anchor(2);
      if (model.settle(2, base_epoch + 1))
        $display("group 2 restart %0d with a lead of %0d ns: proposals %0d and %0d, last edge %0d, anchor %0d", i, lead / 1000,
                 model.epochs[2][base_epoch].proposal, model.epochs[2][base_epoch + 1].proposal,
                 model.time_of(2, base_epoch, last, 0), model.epochs[2][base_epoch + 1].anchor);
      wait_stopped(2);
    end
    checkpoint("restarts that keep the bound of the run before", NO_DROPS, 80.0);
    spi_write(REG_CHIP_STEP, CHIP_STEP_RESET);
  endtask

  // Restarts with the bound just above the watermark
  // Group 1 counts 2.5 ns a capture cycle here, so that a run's first edge lies 5 ns after its
  // anchor. Each trial has three runs of group 1. The first runs about 13 us ahead of group 0
  // and ends with an edge on both pins in each of seven cycles. Eight of them wait in the top
  // for group 0's bound and six in the partition, ahead of the second run's marker. The second
  // run starts with its proposal read, which is raised to 1 ps above the eighth edge, the
  // latest one waiting in the top, and has one edge. The third starts 900 ns later with
  // OFFSET[1] set for a proposal 23 ns above the second one, with bit 15 set, while the second
  // run's entry still heads the anchor queue. Group 0 has one edge, 1 ns after the second
  // run's edge.
  //
  // The first run's edges leave once group 0's bound passes them, during the third start's
  // bound. While the second marker waits, each pin's bound is held at the second proposal, so
  // the partition keeps pin 1's last edge behind pin 0's bound and the top's buffer of group 1
  // runs empty. The merge must then bound group 1 by that watermark, 23 ns below the third
  // proposal, and keep group 0's edge until the last edges of group 1 have left. The trials
  // step the first run's edges through 195 ns of group 0's time, and the aim at bit 15 moves
  // them by up to 32.8 ns more, since the bench does not know when group 0's bound passes them.
  localparam int NEAR_TRIALS = 16;
  localparam int NEAR_AHEAD_FIRST = 0;
  localparam int NEAR_AHEAD_STEP = 13;
  localparam int NEAR_TAIL = 7;
  localparam bit [23:0] NEAR_PERIOD = 24'(2500 * 256);
  localparam int NEAR_ABOVE = 23000;
  localparam int NEAR_EIGHTH = 8750;

  task automatic restart_bound_near_watermark();
    int epoch;
    int run;
    int fine;
    longint cycle;
    longint first;
    longint last;
    longint late_cycle;
    longint second_cycle;
    longint offset;
    realtime start_at;
    realtime second_at;
    time_ps_t group_time;
    time_ps_t chip_time;
    time_ps_t start_chip_time;
    time_ps_t eighth;
    time_ps_t target;
    time_ps_t late;
    time_ps_t other;
    time_ps_t proposal;
    time_ps_t next_proposal;
    bit [23:0] period;

    for (int g = 1; g < 4; g++)
      if (cap_running[g])
        stop_clock(g);
    for (int g = 1; g < 4; g++)
      wait_stopped(g);
    wait_ns(1500.0);
    period = model.period[1];
    write_timing(1, GREG_PERIOD, NEAR_PERIOD);

    for (int i = 0; i < NEAR_TRIALS; i++) begin
      longint ahead;
      ahead = 1000 * longint'(NEAR_AHEAD_FIRST + i * NEAR_AHEAD_STEP);

      // the first run, about 13 us ahead of group 0, started 1,350 ns after the write
      while (command_claimed)
        @(posedge core_clk);
      start_at = $realtime + 6550.0 + 1350.0;
      epoch = model.current_epoch(0);
      group_time = model.time_of(0, epoch, cycle_at(0, start_at), 0);
      chip_time = chip_time_low(core_cycle + longint'((start_at - $realtime) / core_period_ns));
      offset = longint'($signed(group_time - chip_time)) + 13_000_000 + ahead - 36372;
      spi_write(offset_address(1), 32'(offset));
      start_reading_proposal(1);
      run = model.current_epoch(1);
      while (command_claimed)
        @(posedge core_clk);

      // The second run starts 7,900 ns from here, after the OFFSET write, and the third 900 ns
      // after it. We take chip time from the proposal just read, and the top takes it one
      // core cycle after the restart.
      start_chip_time = model.epochs[1][run].proposal - time_ps_t'(offset) - 40'd36372;
      second_at = $realtime + 6550.0 + 1350.0 + 900.0;
      second_cycle = core_cycle + longint'((second_at - $realtime) / core_period_ns) + 1;
      chip_time = start_chip_time + chip_time_low(second_cycle) - chip_time_low(model.epochs[1][run].start_cycle);
      group_time = model.time_of(0, epoch, cycle_at(0, second_at), 0);

      // the first run's last edges, placed so that the third proposal gets bit 15
      target = group_time + time_ps_t'(ahead) + time_ps_t'(NEAR_EIGHTH + 1 + NEAR_ABOVE);
      target = target + time_ps_t'(longint'($signed(16'(16'hC000 - target[15:0]))));
      target = target - time_ps_t'(NEAR_EIGHTH + 1 + NEAR_ABOVE);
      model.cycle_for_time(1, run, target, first, fine);
      while (earlier(model.time_of(1, run, first, 0), target))
        first++;
      last = cycle_at(1, $realtime + 6000.0);
      if (first <= cap_cycle[1] + 2 || first + NEAR_TAIL - 1 > last - 4)
        stimulus_error($sformatf("group 1 edges in cycles %0d to %0d do not fit between cycle %0d and the stop after %0d",
                                 first, first + NEAR_TAIL - 1, cap_cycle[1], last));
      for (longint c = first; c < first + NEAR_TAIL; c++) begin
        put_toggle(1, 0, c, 0);
        put_toggle(1, 1, c, 4);
      end
      stop_clock_after(1, last);
      eighth = model.time_of(1, run, first + 3, 4);
      target = eighth + 40'd1 + time_ps_t'(NEAR_ABOVE);
      offset = longint'($signed(target - chip_time)) - 36372;

      // Group 0's edge, 1 ns after the second run's edge, which lies two cycles after its
      // anchor, 1 ps above the first run's last edge.
      late = model.time_of(1, run, first + NEAR_TAIL - 1, 4) + 40'd1 + 40'd5000;
      model.cycle_for_time(0, epoch, late + 40'd1000, cycle, fine);
      put_toggle(0, 0, cycle, fine);
      other = model.time_of(0, epoch, cycle, fine);
      spi_write(offset_address(1), 32'(offset));

      // the second run
      wait_stopped(1);
      start_reading_proposal(1);
      late_cycle = first_allowed[1];
      put_toggle(1, 0, late_cycle, 0);
      stop_clock_after(1, first_allowed[1] + 20);

      // the third run
      wait_stopped(1);
      if ($realtime > second_at - 32.0 * core_period_ns)
        stimulus_error($sformatf("group 1 restart %0d: the second run stopped at %0.1f ns, too late for the third start at %0.1f ns",
                                 i, $realtime, second_at));
      wait_ns(second_at - $realtime);
      start_clock(1);
      put_toggle(1, 0, first_allowed[1], 0);
      put_toggle(1, 1, first_allowed[1] + 2, random_range(0, 7));
      stop_clock_after(1, first_allowed[1] + 6);
      read_anchor(1);

      // proposals and edges around the bound
      proposal = model.epochs[1][run + 1].proposal;
      next_proposal = model.epochs[1][run + 2].proposal;
      if (model.settle(1, run + 1))
        late = model.time_of(1, run + 1, late_cycle, 0);
      $display("group 1 restart %0d: proposals %0d and %0d (bit 15 %0d), edges %0d of group 1 and %0d of group 0, the first run's last edges from %0d ps ahead of group 0",
               i, proposal, next_proposal, next_proposal[15], late, other,
               longint'($signed(proposal - time_ps_t'(NEAR_EIGHTH + 1) - group_time)));
      if (proposal != eighth + 40'd1 || !next_proposal[15] || earlier(next_proposal, proposal) || next_proposal - proposal >= 40'd32768
          || !earlier(late, other) || earlier(next_proposal, other))
        stimulus_error($sformatf("group 1 restart %0d: proposals %0d and %0d do not put group 0's edge %0d above %0d within the bound",
                                 i, proposal, next_proposal, other, late));
      wait_stopped(1);
    end
    checkpoint("restarts with the bound just above the watermark", NO_DROPS, 80.0);
    spi_write(offset_address(1), 0);
    write_timing(1, GREG_PERIOD, period);
  endtask

  // Enables that land while a left-over marker drains
  // Group 0 runs exactly three capture cycles without edges, so the marker due at its fifth
  // edge is left for the next run, and is then disabled until its group reset. Its clock
  // starts again while it is disabled, which writes that marker, and CTRL enables it with
  // bit 55 from 10 to 90 ns after the clock's first edge, over 24 tries. Group 1 streams
  // throughout and its edges must keep leaving, and each run after an enable must be timed
  // with its own proposal and released in order.
  task automatic enables_after_left_over_markers();
    longint stream_next;
    longint first;
    realtime enabled_at;
    real enabled_after;
    int unsigned expected;
    bit [31:0] data;
    bit error;

    for (int g = 0; g < 4; g++)
      if (cap_running[g])
        stop_clock(g);
    for (int g = 0; g < 4; g++)
      wait_stopped(g);
    apply_reset(random_range(8, 16));
    set_ctrl(4'b0011, 1, 0, 0);
    start_reading_proposal(1);
    stream_next = first_allowed[1];

    for (int i = 0; i < 24; i++) begin
      real lead_ns;
      lead_ns = 10.0 + real'(i) * 80.0 / 23.0;
      if (stream_next < next_cycle(1, 4))
        stream_next = next_cycle(1, 4);
      for (int pin = 0; pin < 2; pin++)
        void'(put_stream(1, pin, stream_next, 2000, 5, 0));
      stream_next += 2000;

      // three capture cycles without edges
      wait_ns(32.0 * core_period_ns + 0.01 - ($realtime - cap_stopped_time[0]));
      marker_open[0] = 1;
      start_clock(0);
      stop_clock_after(0, run_first_cycle[0] + 2);
      wait_stopped(0);
      marker_open[0] = 0;

      // disabled until the group reset
      wait_ns(32.0 * core_period_ns + 0.01);
      set_ctrl(4'b0010, 1, 0, 0);
      wait_ns(2000.0);

      // the clock's first edge lead_ns before bit 55 of the enable
      fork
        set_ctrl(4'b0011, 1, 0, 0);
        begin
          wait (command == COMMAND_WRITE);
          wait (spi_request == 1);
          wait_ns(50.0 + 55.0 * 2.0 * SPI_HALF_NS - lead_ns);
          start_clock(0);
        end
      join
      enabled_at = spi_write_time;
      enabled_after = enabled_at - run_start_time[0];
      $display("group 0 enabled %0.1f ns after its clock's first edge", enabled_after);
      first = first_allowed[0];
      for (int k = 0; k < 8; k++) begin
        put_toggle(0, 0, first + 2 * k, random_range(0, 63));
        put_toggle(0, 1, first + 2 * k + 1, random_range(0, 63));
      end

      // A stall of group 1's edges ends the case, since the model can't follow group 0 after it.
      wait_ns(2000.0);
      spi_read(REG_EDGE_COUNT, data, error);
      expected = model.edge_count;
      foreach (model.pending[k])
        if (model.pending[k].group == 1 && model.pending[k].launched < spi_read_time - 1500.0)
          expected++;
      if (data < expected) begin
        fail($sformatf("group 1's edges stopped leaving after group 0 was enabled %0.1f ns after its clock's first edge (try %0d): EDGE_COUNT is %0d at %0.1f ns, group 1 alone gives at least %0d",
                       enabled_after, i, data, spi_read_time, expected));
        stop_clock(0);
        wait_stopped(0);
        return;
      end

      // every edge of the run normalized before its ring is read
      read_anchor(0);
      expected = 0;
      foreach (model.pending[k])
        if (model.pending[k].chip_pin == 0 && !model.pending[k].dropped)
          expected++;
      spi_read(group_address(0, GREG_EDGE_COUNT0), data, error);
      if (data != model.pin_edges[0] + expected) begin
        fail($sformatf("group 0 pin 0 normalized %0d edges by %0.1f us after it was enabled %0.1f ns after its clock's first edge (try %0d), %0d expected",
                       data, (spi_read_time - enabled_at) / 1000.0, enabled_after, i, model.pin_edges[0] + expected));
        stop_clock(0);
        wait_stopped(0);
        return;
      end
      resolve_k0(0, 0);
      stop_clock(0);
      wait_stopped(0);
    end
    checkpoint("enables that land while a left-over marker drains", NO_DROPS, 80.0, 1);
  endtask

  // Random starts and stops of every group
  // Each group runs 9 to 200 capture cycles with edges on each pin in 30% of the cycles
  // from the fifth to the fourth before the stop, stops for 32 core cycles to 2.5 us and
  // starts at most four times in 3,000 core cycles. The clocks are within 100 ppm and the
  // OFFSETs within 0.4 us of zero. The anchors are not read, so we judge the order of the
  // trace records that arrive, whatever the banks drop, and the count of released edges.
  localparam int STRETCH_SEED = 59;
  localparam real STRETCH_NS = 150_000.0;
  int stretch_done;

  task automatic random_group_runs(int g, realtime end_at);
    realtime starts[$];
    int length;
    while ($realtime < end_at) begin
      if (starts.size() == 4) begin
        wait_ns(3000.0 * core_period_ns + 1.0 - ($realtime - starts[0]));
        void'(starts.pop_front());
      end
      start_clock(g);
      starts.push_back($realtime);
      length = random_range(9, 200);
      for (int pin = 0; pin < 2; pin++)
        void'(put_stream(g, pin, run_first_cycle[g] + 4, length - 8, 30, 0));
      stop_clock_after(g, run_first_cycle[g] + length - 1);
      wait_stopped(g);
      wait_ns(random_real(32.0 * core_period_ns + 0.01, 2500.0));
    end
    stretch_done++;
  endtask

  task automatic random_starts_and_stops();
    int unsigned released_before;
    int unsigned sent;
    int misordered;
    string first_misorder;
    realtime end_at;
    realtime start;
    bit [31:0] data;
    bit error;

    for (int g = 0; g < 4; g++)
      if (cap_running[g])
        stop_clock(g);
    for (int g = 0; g < 4; g++)
      wait_stopped(g);

    // The stretch draws from a source of its own, so that its stimulus stays the same
    // whatever ran before it.
    rng = new(STRETCH_SEED);
    for (int g = 0; g < 4; g++) begin
      cap_half_ns[g] = 10.0 * (1.0 + random_real(-100.0e-6, 100.0e-6));
      spi_write(offset_address(g), 32'(random_range(-400_000, 400_000)));
    end
    set_ctrl(4'hF, 1, 0, 0);
    wait_port_idle(80, 200_000.0);
    phase_received.delete();
    released_before = model.edge_count;
    stretch_done = 0;
    end_at = $realtime + STRETCH_NS;
    fork
      random_group_runs(0, end_at);
      random_group_runs(1, end_at);
      random_group_runs(2, end_at);
      random_group_runs(3, end_at);
    join_none
    wait (stretch_done == 4);

    // every edge released
    sent = model.pending_count();
    start = $realtime;
    data = released_before;
    while (data - released_before != sent && $realtime - start < 100_000.0)
      spi_read(REG_EDGE_COUNT, data, error);
    if (data - released_before != sent)
      fail($sformatf("random starts and stops: EDGE_COUNT shows %0d of %0d edges released", data - released_before, sent));
    wait_port_idle(80, 400_000.0);

    // trace records in the order of their keys
    misordered = 0;
    first_misorder = "";
    for (int i = 1; i < phase_received.size(); i++) begin
      record_t previous;
      record_t current;
      previous = phase_received[i - 1].data;
      current = phase_received[i].data;
      if (earlier(current[39:0], previous[39:0]) || (current[39:0] == previous[39:0] && current[61:59] < previous[61:59])) begin
        if (misordered == 0)
          first_misorder = $sformatf("record %0d received at %0.1f ns, %s, follows %s", i, phase_received[i].received,
                                     record_text(current), record_text(previous));
        misordered++;
      end
    end
    $display("random starts and stops: %0d edges sent, %0d trace records received", sent, phase_received.size());
    if (misordered != 0)
      fail($sformatf("random starts and stops: %0d trace records earlier than the record before them; first: %s", misordered,
                     first_misorder));

    // No later check needs the times of these edges, so the model takes them as released.
    model.edge_count += sent;
    model.pending.delete();
    phase_received.delete();
  endtask

  // Disables while the pins send
  // Group 2 is disabled while its capture clock runs and its pins send around bit 55 of the
  // CTRL write, and group 3 sends on both pins in about a tenth of its cycles throughout.
  // Cycles that begin up to 35 ns after bit 55 must be written, cycles that begin more than
  // 70 ns after it must not, and the pins' edge counters tell us how far the chip wrote in
  // between. The group must then drain, be gated and leave the merge while group 3's edges
  // keep leaving. Each case places a capture cycle of group 2 at its own lead after bit 55,
  // so that different cycles are the last ones written.
  localparam int DISABLE_PIN1 = 0;
  localparam int DISABLE_LONE = 1;
  localparam int DISABLE_BOTH = 2;
  localparam int DISABLE_AT_START = 3;
  localparam int DISABLE_DRAIN_CYCLES = 3000;
  localparam real SPI_BIT55_NS = SPI_HALF_NS + 55.0 * 2.0 * SPI_HALF_NS;

  task automatic disables_while_sending();
    disable_while_sending(DISABLE_PIN1, random_real(0.0, 6.6));
    disable_while_sending(DISABLE_PIN1, random_real(6.7, 13.3));
    disable_while_sending(DISABLE_PIN1, random_real(13.4, 20.0));
    disable_while_sending(DISABLE_LONE, 32.0);
    disable_while_sending(DISABLE_BOTH, random_real(36.0, 39.0));
    disable_while_sending(DISABLE_BOTH, random_real(45.0, 52.0));
    disable_while_sending(DISABLE_AT_START, -random_real(0.0, 20.0));
    enable_by_clock(2);
  endtask

  task automatic enable_by_clock(int g);
    if (cap_running[g])
      stop_clock(g);
    wait_stopped(g);
    set_ctrl(model.ctrl[3:0] | 4'(1 << g), model.ctrl[CTRL_TRACE], model.ctrl[CTRL_WIDTH_RECORDS], model.ctrl[CTRL_WINDOW_RECORDS]);
    wait_ns(32.0 * core_period_ns + 0.01 - ($realtime - cap_stopped_time[g]));
    start_clock(g);
    read_anchor(g);
  endtask

  // A capture cycle of group 2 begins lead ns after bit 55 of the disable. With
  // DISABLE_AT_START that cycle is the first one allowed after a start by the clock.
  task automatic disable_while_sending(int kind, real lead);
    string labels[4] = '{"disable while pin 1 sends", "disable after a lone edge", "disable while both pins send",
                         "disable in the first cycles of a run"};
    real period;
    realtime sampled;
    longint lead_cycle;
    longint cycle;
    int written[2];
    string problem;

    // group 2 running, or enabled with its clock stopped
    period = 2.0 * cap_half_ns[2];
    if (kind == DISABLE_AT_START) begin
      stop_clock(2);
      wait_stopped(2);
      set_ctrl(model.ctrl[3:0] | 4'b0100, model.ctrl[CTRL_TRACE], model.ctrl[CTRL_WIDTH_RECORDS], model.ctrl[CTRL_WINDOW_RECORDS]);
    end else begin
      if (!model.enabled[2])
        enable_by_clock(2);
      @(posedge cap_clk[2]);
      wait_ns($ceil((SPI_BIT55_NS + lead) / period) * period - SPI_BIT55_NS - lead);
    end

    // disable, with the edges planned once the frame has begun
    fork
      set_ctrl(model.ctrl[3:0] & 4'b1011, model.ctrl[CTRL_TRACE], model.ctrl[CTRL_WIDTH_RECORDS], model.ctrl[CTRL_WINDOW_RECORDS]);
      begin
        wait (command == COMMAND_WRITE);
        wait (spi_request == 1);
        sampled = $realtime + SPI_BIT55_NS;
        lead_cycle = cycle_at(2, sampled + lead + period / 2.0);
        for (int pin = 0; pin < 2; pin++)
          void'(put_stream(3, pin, next_cycle(3, 4), int'(cycle_at(3, sampled + 2000.0) - cap_cycle[3]), 10, 5));
        case (kind)
          DISABLE_PIN1, DISABLE_BOTH:
            for (longint c = cycle_at(2, sampled - 300.0); c <= cycle_at(2, sampled + DISABLE_CLOSED_NS) + 6; c++) begin
              put_toggle(2, 1, c, random_range(0, 63));
              if (kind == DISABLE_BOTH)
                put_toggle(2, 0, c, random_range(0, 63));
            end
          DISABLE_LONE:
            put_toggle(2, 0, lead_cycle, 5);
          default: begin
            wait_ns(sampled + lead - 4.0 * period - $realtime);
            start_clock(2);
            lead_cycle = first_allowed[2];
            for (int i = 0; i < 8; i++)
              for (int pin = 0; pin < 2; pin++)
                put_toggle(2, pin, first_allowed[2] + i, random_range(0, 63));
          end
        endcase
      end
    join
    if (spi_write_time - sampled > 0.01 || sampled - spi_write_time > 0.01 || rise_time_of(2, lead_cycle) - sampled - lead > 0.5
        || sampled + lead - rise_time_of(2, lead_cycle) > 0.5)
      stimulus_error($sformatf("%s: capture cycle %0d began %0.3f ns after bit 55, which came at %0.3f ns, planned %0.3f ns and %0.3f ns",
                               labels[kind], lead_cycle, rise_time_of(2, lead_cycle) - spi_write_time, spi_write_time, lead, sampled));
    cycle = cycle_at(2, sampled);
    $display("group 2 disabled %0.1f ns into capture cycle %0d, with %0d edges open on pin 0 and %0d on pin 1", sampled - rise_time_of(2, cycle),
             cycle, model.open_edges(4), model.open_edges(5));
    wait_disabled_drained(2, spi_write_cycle);
    if (kind == DISABLE_AT_START)
      read_anchor(2);

    // open edges, decided by the pins' counters
    for (int pin = 0; pin < 2; pin++) begin
      bit [31:0] count;
      bit error;
      int open_edges;
      written[pin] = 0;
      open_edges = model.open_edges(4 + pin);
      if (open_edges == 0)
        continue;
      spi_read(group_address(2, GREG_EDGE_COUNT0 + pin), count, error);
      written[pin] = int'(count - model.written_count(4 + pin));
      if (error || written[pin] < 0 || written[pin] > open_edges)
        fail($sformatf("%s: group 2 EDGE_COUNT%0d reads %0d, expected %0d to %0d", labels[kind], pin, count,
                       model.written_count(4 + pin), model.written_count(4 + pin) + open_edges));
      written[pin] = written[pin] < 0 ? 0 : written[pin] > open_edges ? open_edges : written[pin];
    end
    problem = model.keep_open(2, written);
    if (problem != "")
      fail($sformatf("%s: the pins disagree on the last capture cycle written: %s", labels[kind], problem));
    foreach (model.pending[i])
      if (model.pending[i].group == 2 && !model.pending[i].dropped)
        cycle = model.pending[i].cycle;
    $display("group 2 wrote %0d open edges of pin 0 and %0d of pin 1, up to capture cycle %0d, which began %0.1f ns after bit 55",
             written[0], written[1], cycle, rise_time_of(2, cycle) - sampled);

    checkpoint(labels[kind], NO_DROPS);
    check(REG_EDGE_COUNT);
  endtask

  // Polls STATUS until the disabled group shows drained, gated and out of the merge.
  task automatic wait_disabled_drained(int g, longint disabled_cycle);
    bit [31:0] status;
    bit error;
    bit done;
    expectation_t e;
    done = 0;
    while (!done && core_cycle - disabled_cycle < DISABLE_DRAIN_CYCLES) begin
      spi_read(REG_STATUS, status, error);
      done = status[g] && !status[4 + g] && status[8 + g] && status[12 + g];
    end
    if (!done) begin
      fail($sformatf("group %0d is not drained, gated and out of the merge %0d core cycles after its disable: STATUS %05h", g,
                     spi_read_cycle - disabled_cycle, status[19:0]));
      return;
    end
    e = model.expect_status();
    if (error || ((status ^ e.value) & e.mask) != 0)
      fail($sformatf("STATUS is %05h once group %0d has drained, expected %05h under mask %05h", status[19:0], g, e.value[19:0],
                     e.mask[19:0]));
  endtask
