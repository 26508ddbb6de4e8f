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
