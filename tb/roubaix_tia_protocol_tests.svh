  // Protocol runs from the counterexamples of the edge ordering model, included in roubaix_tia_tb

  // First cycle of group g whose start is at or after the given time, and no earlier
  // than the group can still take an edge.
  function automatic longint cycle_from(int g, time_ps_t at);
    longint c;
    int fine;
    model.cycle_for_time(g, model.current_epoch(g), at, c, fine);
    c++;
    if (c < next_cycle(g, 8))
      c = next_cycle(g, 8);
    return c;
  endfunction

  // Plans a tie at a cycle start of the lower group h, where h's bound can equal the
  // time. h lags g, so g's edge at that time reaches merge4 long before h's.
  function automatic int put_bound_tie(int h, int g);
    longint c;
    time_ps_t t;
    bit polarity;
    c = cycle_from(h, model.time_of(g, model.current_epoch(g), next_cycle(g, 8), 0));
    t = model.time_of(h, model.current_epoch(h), c, 0);
    if (!can_place(g, 0, t) || plan[2 * h + 1].exists(c))
      return 0;
    polarity = random32() % 2;
    put_edge(h, 1, c, polarity, 0);
    return put_at(g, 0, t, polarity) == t;
  endfunction

  // A lone edge late in a cycle of group g, and edges of the groups that lag less a few
  // hundred ps after it, which those groups capture first.
  function automatic int put_lone_edge(int g);
    time_ps_t t;
    longint c;
    int fine;
    int placed;
    t = 0;
    for (int h = 0; h < 4; h++)
      if (h == 0 || h > g)
        t = latest(t, model.time_of(h, model.current_epoch(h), next_cycle(h, 8), 0));
    c = cycle_from(g, t);
    if (plan[2 * g + 1].exists(c))
      return 0;
    fine = random_range(40, 63);
    t = model.time_of(g, model.current_epoch(g), c, fine);
    put_toggle(g, 1, c, fine);
    placed = 0;
    for (int h = 0; h < 4; h++) begin
      time_ps_t at;
      at = t + 40'(random_range(313, 900));
      if ((h == 0 || h > g) && can_place(h, 0, at) && put_at(h, 0, at, random32() % 2) > t)
        placed++;
    end
    return placed;
  endfunction

  // One run of group g from the gated state that ends in a backlog, a stop of 32 core
  // cycles and a restart while the backlog still waits. The group counts 25% fast, so
  // its time runs ahead while we read its anchor and its edges wait in merge4. Pin 0
  // gets early edges and a late burst, pin 1 a late burst. After the restart we read
  // the normalized count of the pin with the longer burst, to see that its marker was
  // still queued. The group is stopped and gated again at the end, which brings its
  // time back to chip time.
  task automatic restart_behind_backlog(int g, int early, int late0, int late1, string label);
    longint c;
    int planned_edges[2];
    bit [31:0] data;
    bit error;
    int pin;
    int waiting;

    start_clock(g);
    read_anchor(g);
    c = next_cycle(g, 4);
    for (int i = 0; i < early; i++)
      put_toggle(g, 0, c + 2 * i, random_range(0, 63));
    planned_edges[0] = early + put_burst(g, 0, c + 60 - late0, late0);
    planned_edges[1] = put_burst(g, 1, c + 60 - late1, late1);
    stop_clock_after(g, c + 63);
    wait_stopped(g);
    wait_ns(32.0 * core_period_ns + 0.01);
    start_clock(g);
    void'(put_burst(g, 0, first_allowed[g], 3));
    void'(put_burst(g, 1, first_allowed[g], 3));

    pin = late1 > late0 ? 1 : 0;
    spi_read(group_address(g, pin == 0 ? GREG_EDGE_COUNT0 : GREG_EDGE_COUNT1), data, error);
    waiting = planned_edges[pin] - int'(data - model.pin_edges[2 * g + pin]);
    $display("%s: %0d edges of pin %0d still before its marker %0.1f ns after the restart", label, waiting, 2 * g + pin,
             spi_read_time - run_start_time[g]);
    if (waiting <= 0)
      stimulus_error({label, ": the backlog had drained before the restart"});
    read_anchor(g);
    checkpoint(label, NO_DROPS, 80.0);
    stop_clock(g);
    wait_stopped(g);
    wait_ns(1000.0);
  endtask

  task automatic test_protocol();
    longint base[4];
    longint c;
    int placed;
    int epoch;
    time_ps_t last;
    bit [31:0] data;
    bit error;

    // Groups 1 to 3 share one residue of their anchors and lag group 0 by about 2.0,
    // 1.2 and 0.6 us. So among them, a group's edge at a given time reaches merge4
    // after the edges of the groups with a higher index.
    bring_up(4'hF, 1, 0, 0, 0);
    align_anchor(3, 0, 600.0);
    align_anchor(2, 0, 1200.0);
    align_anchor(1, 0, 2000.0);
    checkpoint("aligned anchors", NO_DROPS);

    // STRICT_LOWER_GROUP: ties at the bound of the lower group
    placed = 0;
    for (int i = 0; i < 12; i++) begin
      int h;
      h = i % 3 == 2 ? 2 : 1;
      placed += put_bound_tie(h, i % 3 == 0 ? 2 : 3);
      wait_ns(random_real(150.0, 300.0));
    end
    if (placed < 9)
      stimulus_error($sformatf("only %0d of 12 ties at a lower group's cycle start were exact", placed));
    checkpoint("ties at a lower group's bound", NO_DROPS);

    // WM_BEHIND_EDGES: edges of other groups just above a lone edge
    placed = 0;
    for (int i = 0; i < 12; i++) begin
      placed += put_lone_edge(1 + i % 2);
      wait_ns(random_real(150.0, 300.0));
    end
    if (placed < 12)
      stimulus_error($sformatf("only %0d edges placed just above a lone edge", placed));
    checkpoint("edges just above a lone edge", NO_DROPS);

    // BOUND_UNTIL_DRAINED: group 0 stops with a backlog in its FIFOs, held back by the
    // lagging groups, whose edges at the same times come in over the next microseconds
    for (int g = 0; g < 4; g++)
      base[g] = next_cycle(g, 6);
    void'(put_burst(0, 0, base[0], 30));
    void'(put_burst(0, 1, base[0], 30));
    stop_clock_after(0, base[0] + 33);
    for (int g = 1; g < 4; g++)
      for (int pin = 0; pin < 2; pin++)
        void'(put_stream(g, pin, base[g], 150, 15, 0));
    wait_stopped(0);
    wait_ns(1500.0);
    start_clock(0);
    void'(put_burst(0, 0, first_allowed[0], 3));
    read_anchor(0);
    checkpoint("stop behind a backlog while the others stream", NO_DROPS, 80.0);

    // BUFFER_KEEPS_FROZEN: group 3 counts 25% fast from chip time and is gated while its
    // last eight edges still wait in the top's buffer. The proposal must clear them.
    stop_clock(3);
    wait_stopped(3);
    spi_write(offset_address(3), 0);
    write_timing(3, GREG_PERIOD, 25000 * 256);
    start_clock(3);
    read_anchor(3);
    c = next_cycle(3, 4);
    for (int i = 0; i < 8; i++)
      put_toggle(3, i % 2, c + 3 * i, random_range(0, 63));
    epoch = model.current_epoch(3);
    stop_clock_after(3, c + 27);
    wait_stopped(3);
    wait_ns(1000.0);
    start_clock(3);
    void'(put_burst(3, 0, first_allowed[3], 3));
    void'(put_burst(3, 1, first_allowed[3], 3));
    foreach (model.pending[i])
      if (model.pending[i].group == 3 && model.pending[i].epoch == epoch)
        last = model.time_of(3, epoch, model.pending[i].cycle, model.pending[i].fine);
    read_anchor(3, ANCHOR_EXACT, last + 1, 1, last + 1);
    checkpoint("restart gated with edges in the top's buffer", NO_DROPS, 80.0);
    stop_clock(3);
    wait_stopped(3);
    wait_ns(1000.0);

    // FROZEN_FROM_PUBLISHED: a backlog on one pin far above its earliest pending edge
    restart_behind_backlog(3, 0, 40, 0, "one pin's backlog at a restart");

    // PARTITION_FLOOR: backlogs on both pins, pin 1's ending last
    restart_behind_backlog(3, 0, 20, 24, "both pins' backlogs at a restart");

    // LOCKSTEP_MARKERS: pin 0 reaches its marker long before pin 1's backlog drains
    restart_behind_backlog(3, 2, 0, 40, "restart with pin 1 far behind pin 0");

    // HELD_PIN_PASSES: pin 1 waits at its marker with nothing queued
    restart_behind_backlog(3, 0, 40, 0, "pin 1 held at its marker, pin 0 backed up");

    // FLOOR_UNTIL_GATED and BOUND_CAPPED_AT_RESTART: group 0's last edges wait in merge4
    // for the lagging groups, and it restarts 0.9 to 2.1 us after its stop, around the
    // moment that its partition drains. From here on group 0's chip term lies far below
    // its edges. Only group 0 makes records, each pin its own reference with a hold
    // window that every rising edge violates, so the port keeps up.
    spi_write(offset_address(0), -32'sd20_000_000);
    set_ctrl(4'hF, 0, 0, 1);
    spi_write(ref_address(0), 0);
    spi_write(ref_address(1), 1);
    configure_window(0, 0, 1, 1, 2'b01, 2'b11, 24'hFF_FFFF);
    configure_window(1, 0, 1, 1, 2'b01, 2'b11, 24'hFF_FFFF);
    for (int i = 0; i < 4; i++) begin
      c = next_cycle(0, 6);
      void'(put_burst(0, 0, c, 6));
      void'(put_burst(0, 1, c, 6));
      for (int g = 1; g < 3; g++)
        for (int pin = 0; pin < 2; pin++)
          void'(put_stream(g, pin, next_cycle(g, 6), 150, 30, 0));
      stop_clock_after(0, c + 9);
      wait_stopped(0);
      wait_ns(900.0 + 400.0 * i);
      start_clock(0);
      void'(put_burst(0, 0, first_allowed[0], 4));
      void'(put_burst(0, 1, first_allowed[0], 4));
      read_anchor(0);
      wait_planned_out();
    end
    checkpoint("restarts around the drain", NO_DROPS, 80.0);
    spi_write(window_ctrl_address(1, 0), 0);

    // FLOOR_ACROSS_MARKERS: group 0 restarts twice while the markers of the first
    // restart wait behind a backlog of all eight pins, with no edge in the run between.
    // Pin 0's records show its order. The first restart's proposal is read in its
    // run, before the second replaces it in ANCHOR[0], so the check that the markers
    // were still queued comes 6 us after the second restart, and the backlog must last
    // longer. Group 3 takes part again, at its true period, and group 0 restarts from chip
    // time, ahead of groups 1 and 2, so that its edges sort late in the backlog. Its OFFSET
    // then drops again for the two restarts.
    write_timing(3, GREG_PERIOD, period_code(cap_half_ns[3]));
    start_clock(3);
    read_anchor(3);
    stop_clock(0);
    wait_stopped(0);
    wait_ns(1500.0);
    spi_write(offset_address(0), 0);
    start_clock(0);
    read_anchor(0, ANCHOR_CHIP);
    spi_write(offset_address(0), -32'sd20_000_000);
    for (int g = 0; g < 4; g++)
      base[g] = next_cycle(g, 6);
    for (int g = 0; g < 4; g++)
      for (int pin = 0; pin < 2; pin++)
        void'(put_burst(g, pin, base[g], 256));
    stop_clock_after(0, base[0] + 259);
    wait_stopped(0);
    wait_ns(32.0 * core_period_ns + 0.01);
    start_reading_proposal(0);
    stop_clock_after(0, run_first_cycle[0] + 11);
    wait_stopped(0);
    wait_ns(32.0 * core_period_ns + 0.01);
    start_clock(0);
    void'(put_burst(0, 0, first_allowed[0], 4));
    void'(put_burst(0, 1, first_allowed[0], 4));
    spi_read(group_address(0, GREG_EDGE_COUNT0), data, error);
    $display("pin 0 had normalized %0d of its 256 burst edges %0.1f ns after the second restart", data - model.pin_edges[0],
             spi_read_time - run_start_time[0]);
    if (int'(data - model.pin_edges[0]) >= 256)
      stimulus_error("the markers of the first restart were no longer queued at the second");
    model.held_at_next_start(0, model.current_epoch(0) - 1);
    read_anchor(0);
    checkpoint("second restart after an empty run behind a backlog", NO_DROPS, 80.0);
    check(REG_RESTART_COUNT);
  endtask
