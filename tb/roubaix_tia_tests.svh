  // Runs of the top-level testbench, included in roubaix_tia_tb

  // traffic helpers

  // Hot and cold stretches per group, so that one group often has several edges in a row.
  function automatic int put_clustered(int g, longint first, int cycles, int hot_percent, int hot_rate, int cold_rate);
    int count;
    longint c;
    count = 0;
    c = first;
    while (c < first + cycles) begin
      int length;
      bit hot;
      length = random_range(3, 10);
      hot = chance(hot_percent);
      for (int i = 0; i < length && c < first + cycles; i++, c++)
        for (int pin = 0; pin < 2; pin++)
          if (chance(hot ? hot_rate : cold_rate)) begin
            put_toggle(g, pin, c, random_range(0, 63));
            count++;
          end
    end
    return count;
  endfunction

  function automatic int put_burst(int g, int pin, longint first, int count);
    for (int i = 0; i < count; i++)
      put_toggle(g, pin, first + i, random_range(0, 63));
    return count;
  endfunction

  // Plans an edge at the given time, or the latest grid point before it.
  function automatic time_ps_t put_at(int g, int pin, time_ps_t at, bit polarity);
    longint c;
    int fine;
    int epoch;
    epoch = model.current_epoch(g);
    model.cycle_for_time(g, epoch, at, c, fine);
    put_edge(g, pin, c, polarity, fine);
    return model.time_of(g, epoch, c, fine);
  endfunction

  // Earliest time that every listed group can still place an edge at.
  function automatic time_ps_t future_time(bit [3:0] groups, int margin);
    time_ps_t t;
    bit have;
    have = 0;
    t = 0;
    for (int g = 0; g < 4; g++) begin
      time_ps_t candidate;
      if (!groups[g])
        continue;
      candidate = model.time_of(g, model.current_epoch(g), next_cycle(g, margin), 0);
      if (!have || earlier(t, candidate))
        t = candidate;
      have = 1;
    end
    return t;
  endfunction

  function automatic void try_at(int g, int pin, time_ps_t at, bit polarity);
    if (can_place(g, pin, at))
      void'(put_at(g, pin, at, polarity));
  endfunction

  function automatic bit can_place(int g, int pin, time_ps_t at);
    longint c;
    int fine;
    model.cycle_for_time(g, model.current_epoch(g), at, c, fine);
    return c >= first_allowed[g] && c > cap_cycle[g] + 1 && !plan[2 * g + pin].exists(c);
  endfunction

  // workload

  task automatic test_workload();
    longint base[4];
    bit [31:0] snap_edges[2];
    bit [31:0] snap_cycles[2];
    realtime snap_time[2];
    longint snap_cycle[2];
    bit error;
    int unsigned released_before;
    real per_kcycle;

    bring_up(4'hF, 1, 0, 0, 1);

    // traced runs of one group at full merge rate
    for (int g = 0; g < 4; g++)
      base[g] = next_cycle(g, 6);
    for (int g = 0; g < 4; g++) begin
      for (int pin = 0; pin < 2; pin++)
        void'(put_burst(g, pin, base[g], 24));
      void'(put_clustered(g, base[g] + 24, 50, 50, 95, 10));
    end
    checkpoint("traced runs from one group", BANK_DROPS);

    // sustained traffic with every group backlogged, width and window records but no trace
    spi_write(group_address(0, GREG_WIDTH_MIN1), 12000);
    spi_write(group_address(2, GREG_WIDTH_MIN1), 12000);
    spi_write(group_address(3, GREG_WIDTH_MAX0), 60000);
    spi_write(window_ctrl_address(1, 0), window_ctrl_word(1, 1, 2'b01, 2'b11));
    spi_write(window_bound_address(1, 0), 600);
    spi_write(window_ctrl_address(6, 1), window_ctrl_word(1, 0, 2'b10, 2'b11));
    spi_write(window_bound_address(6, 1), 800);
    set_ctrl(4'hF, 0, 1, 1);

    for (int g = 0; g < 4; g++)
      base[g] = next_cycle(g, 6);
    for (int g = 0; g < 4; g++) begin
      for (int pin = 0; pin < 2; pin++)
        void'(put_burst(g, pin, base[g], 40));
      void'(put_clustered(g, base[g] + 40, 1700, 25, 90, 20));
    end

    wait_cycle(0, base[0] + 150);
    spi_write(REG_SNAPSHOT, random32());
    snap_time[0] = spi_write_time;
    snap_cycle[0] = spi_write_cycle;
    spi_read(REG_SNAP_EDGES, snap_edges[0], error);
    spi_read(REG_SNAP_CYCLES, snap_cycles[0], error);
    spi_write(REG_SNAPSHOT, random32());
    snap_time[1] = spi_write_time;
    snap_cycle[1] = spi_write_cycle;
    if (!planned(0) || !planned(1) || !planned(2) || !planned(3))
      stimulus_error("the sustained traffic ended before the second snapshot");
    spi_read(REG_SNAP_EDGES, snap_edges[1], error);
    spi_read(REG_SNAP_CYCLES, snap_cycles[1], error);

    released_before = model.edge_count;
    checkpoint("sustained workload", BANK_DROPS, 80.0, 1);
    for (int i = 0; i < 2; i++)
      if (longint'(snap_cycles[i]) < snap_cycle[i] - release_cycle - 4 || longint'(snap_cycles[i]) > snap_cycle[i] - release_cycle - 4 + 24)
        fail($sformatf("SNAP_CYCLES %0d is %0d, the write was issued in core cycle %0d after chip time started", i, snap_cycles[i],
                       snap_cycle[i] - release_cycle - 4));
    check_backlog(snap_time[0], snap_time[1], snap_edges[0] - released_before, snap_edges[1] - released_before);
    per_kcycle = 1000.0 * real'(snap_edges[1] - snap_edges[0]) / real'(snap_cycles[1] - snap_cycles[0]);
    $display("FIGURE edges_per_kcycle %0.1f", per_kcycle);
    if (snap_edges[1] - snap_edges[0] != snap_cycles[1] - snap_cycles[0])
      fail($sformatf("%0d edges released in %0d core cycles while every group was backlogged",
                     snap_edges[1] - snap_edges[0], snap_cycles[1] - snap_cycles[0]));
    for (int g = 0; g < 4; g++) begin
      check(group_address(g, GREG_EDGE_COUNT0));
      check(group_address(g, GREG_EDGE_COUNT1));
    end

    sustained_with_starts();
    enable_under_backlog();
    random_starts_and_stops();
  endtask

  // Enable of a running group under a backlog
  // Group 3 is disabled until its group reset while its clock runs, and groups 0 to 2 build a
  // backlog on all six pins. CTRL then enables group 3 between two snapshots. Its bound lies
  // above every waiting edge, so while the other groups stay backlogged one edge must leave
  // in every core cycle.
  task automatic enable_under_backlog();
    longint base[3];
    bit [31:0] snap_edges[2];
    bit [31:0] snap_cycles[2];
    realtime snap_time[2];
    bit [31:0] data;
    bit error;
    int unsigned released_before;

    for (int g = 0; g < 4; g++)
      if (cap_running[g])
        stop_clock(g);
    for (int g = 0; g < 4; g++)
      wait_stopped(g);
    set_ctrl(4'b0111, 0, 0, 0);
    wait_ns(2000.0);
    spi_read(REG_STATUS, data, error);
    if (data[10:8] != 3'b111)
      fail($sformatf("groups 0 to 2 are not all gated 2 us after their stop (STATUS %05h)", data[19:0]));
    for (int g = 0; g < 4; g++) begin
      start_clock(g);
      if (g < 3)
        model.note_gated(g, model.current_epoch(g));
    end
    for (int g = 0; g < 3; g++)
      read_anchor(g);

    // the backlog
    for (int g = 0; g < 3; g++)
      base[g] = next_cycle(g, 6);
    for (int g = 0; g < 3; g++)
      for (int pin = 0; pin < 2; pin++) begin
        void'(put_burst(g, pin, base[g], 40));
        void'(put_stream(g, pin, base[g] + 40, 1800, 52, 0));
      end

    // the enable between two snapshots
    wait_cycle(0, base[0] + 150);
    spi_write(REG_SNAPSHOT, random32());
    snap_time[0] = spi_write_time;
    spi_read(REG_SNAP_EDGES, snap_edges[0], error);
    spi_read(REG_SNAP_CYCLES, snap_cycles[0], error);
    set_ctrl(4'hF, 0, 0, 0);
    spi_write(REG_SNAPSHOT, random32());
    snap_time[1] = spi_write_time;
    if (!planned(0) || !planned(1) || !planned(2))
      stimulus_error("the backlog ended before the second snapshot");
    spi_read(REG_SNAP_EDGES, snap_edges[1], error);
    spi_read(REG_SNAP_CYCLES, snap_cycles[1], error);

    released_before = model.edge_count;
    checkpoint("enable of a running group under a backlog", NO_DROPS, 80.0, 1);
    check_backlog(snap_time[0], snap_time[1], snap_edges[0] - released_before, snap_edges[1] - released_before, 4'b0111);
    $display("enable of group 3 under a backlog: %0d edges released in %0d core cycles", snap_edges[1] - snap_edges[0],
             snap_cycles[1] - snap_cycles[0]);
    if (snap_edges[1] - snap_edges[0] != snap_cycles[1] - snap_cycles[0])
      fail($sformatf("%0d edges released in %0d core cycles while groups 0 to 2 were backlogged and group 3 was enabled",
                     snap_edges[1] - snap_edges[0], snap_cycles[1] - snap_cycles[0]));
  endtask

  // Between the snapshots every group had an edge waiting: at each step, an edge launched at least
  // 300 ns earlier that sorts after every edge the merge can have released by then.
  task automatic check_backlog(realtime first_time, realtime second_time, int unsigned first_count, int unsigned second_count,
                               bit [3:0] groups = 4'hF);
    if (first_count == 0 || second_count > model.released.size() || second_count <= first_count) begin
      fail($sformatf("snapshots hold %0d and %0d edges of a phase of %0d", first_count, second_count, model.released.size()));
      return;
    end
    for (realtime at = first_time; at <= second_time; at += 200.0) begin
      longint unsigned frontier;
      longint index;
      index = longint'(first_count) + longint'((at - first_time) / core_period_ns) + 40;
      if (index > longint'(second_count))
        index = second_count;
      frontier = model.released[index - 1].key;
      for (int g = 0; g < 4; g++) begin
        bit waiting;
        if (!groups[g])
          continue;
        waiting = 0;
        foreach (model.released[i])
          if (model.released[i].group == g && model.released[i].key > frontier && model.released[i].launched < at - 300.0) begin
            waiting = 1;
            break;
          end
        if (!waiting) begin
          stimulus_error($sformatf("group %0d had no edge waiting %0.1f ns after the first snapshot", g, at - first_time));
          return;
        end
      end
    end
  endtask

  // Sustained input at the limit with starts at the allowed rate
  // Each group runs 261 capture cycles at exactly 50 MHz and stops for 34 core cycles, so it
  // starts every 752 core cycles, and the groups start a quarter period apart, 16 starts in
  // 3,008 core cycles. The eight pins carry 751 edges a period, 99.9% of one edge per core
  // cycle, spread evenly over cycles 5 to 257 of each run. Records are off and the anchors
  // are not read, so the case judges counts only. The backlog, edges sent less EDGE_COUNT,
  // may hold what the interface specification counts in flight, about 30 edges in the
  // pipelines and 32 in the top's buffers, and about as much again for the uneven input, 128
  // in all. A merge that falls behind the input at this rate loses edges once the FIFOs fill.
  localparam int SUSTAINED_RUNS = 8;
  localparam int BACKLOG_LIMIT = 128;
  int sustained_done;

  task automatic sustained_group(int g);
    wait_ns(real'(g) * 188.0 * core_period_ns);
    for (int run = 0; run < SUSTAINED_RUNS; run++) begin
      start_clock(g);
      for (int pin = 0; pin < 2; pin++) begin
        int count;
        count = g == 3 && pin == 1 ? 93 : 94;
        for (int i = 0; i < count; i++)
          put_toggle(g, pin, run_first_cycle[g] + 4 + longint'($floor((real'(i) + random_real(0.0, 0.6)) * 253.0 / real'(count))),
                     random_range(0, 63));
      end
      stop_clock_after(g, run_first_cycle[g] + 260);
      wait_stopped(g);
      wait_ns(34.0 * core_period_ns - ($realtime - cap_stopped_time[g]));
    end
    sustained_done++;
  endtask

  task automatic sustained_with_starts();
    int unsigned released_before;
    int unsigned sent;
    int backlog;
    int worst;
    realtime worst_at;
    realtime started;
    bit [31:0] data;
    bit error;

    for (int g = 0; g < 4; g++)
      if (cap_running[g])
        stop_clock(g);
    for (int g = 0; g < 4; g++)
      wait_stopped(g);
    for (int g = 0; g < 4; g++)
      cap_half_ns[g] = 10.0;
    set_ctrl(4'hF, 0, 0, 0);
    released_before = model.edge_count;
    sustained_done = 0;
    started = $realtime;
    fork
      sustained_group(0);
      sustained_group(1);
      sustained_group(2);
      sustained_group(3);
    join_none

    // backlog while the input runs
    worst = 0;
    worst_at = 0.0;
    while (sustained_done < 4) begin
      spi_read(REG_EDGE_COUNT, data, error);
      backlog = model.launched_before(spi_read_time) - int'(data - released_before);
      $display("sustained input %0.1f us in: backlog %0d edges", (spi_read_time - started) / 1000.0, backlog);
      if (backlog > worst) begin
        worst = backlog;
        worst_at = spi_read_time;
      end
    end
    if (worst > BACKLOG_LIMIT)
      fail($sformatf("sustained input with 16 starts in 3,008 core cycles: backlog of %0d edges %0.1f us in, above %0d",
                     worst, (worst_at - started) / 1000.0, BACKLOG_LIMIT));

    // every edge released, none dropped
    sent = model.pending_count();
    data = released_before;
    while (data - released_before != sent && $realtime - started < 200_000.0)
      spi_read(REG_EDGE_COUNT, data, error);
    $display("sustained input with 16 starts in 3,008 core cycles: %0d edges sent, %0d released, backlog at most %0d",
             sent, data - released_before, worst);
    if (data - released_before != sent)
      fail($sformatf("sustained input: EDGE_COUNT shows %0d of %0d edges released", data - released_before, sent));
    for (int g = 0; g < 4; g++)
      check(group_address(g, GREG_OVERFLOW_COUNT));

    // No later check needs the times of these edges, so the model takes them as released.
    model.edge_count += sent;
    model.pending.delete();
  endtask

  // bursts

  task automatic test_burst();
    longint base[4];
    longint stop;
    time_ps_t start;
    int epoch;

    bring_up(4'hF, 1, 0, 0, 0);

    // one pin, 256 edges at 50 M/s
    void'(put_burst(1, 1, next_cycle(1, 6), 256));
    checkpoint("256-edge burst on pin 3", NO_DROPS);
    check(group_address(1, GREG_OVERFLOW_COUNT));
    check(group_address(1, GREG_EDGE_COUNT1));

    // all eight pins together
    for (int g = 0; g < 4; g++)
      base[g] = next_cycle(g, 6);
    for (int g = 0; g < 4; g++)
      for (int pin = 0; pin < 2; pin++)
        void'(put_burst(g, pin, base[g], 256));
    checkpoint("all pins bursting 256 edges", BANK_DROPS);
    for (int g = 0; g < 4; g++)
      check(group_address(g, GREG_OVERFLOW_COUNT));

    // runs of four group 0 edges, with a later edge of another group between and after them
    for (int i = 0; i < 10; i++) begin
      time_ps_t t;
      int other;
      other = i < 4 ? 1 : random_range(1, 3);
      t = future_time(4'b0001 | (4'b0001 << other), 8);
      try_at(0, 0, t + 20000, 1);
      try_at(0, 1, t + 25000, 1);
      try_at(0, 0, t + 40000, 0);
      try_at(0, 1, t + 45000, 0);
      try_at(other, 0, t + 40'(i < 4 ? 57000 : random_range(40000, 60000)), !pin_level[2 * other]);
      if (chance(50))
        try_at(other, 1, t + 40'(random_range(21000, 44000)), !pin_level[2 * other + 1]);
      wait_ns(random_real(150.0, 300.0));
    end
    checkpoint("runs of four", NO_DROPS);

    // three edges of group 2 pending at its stop, while the others are backlogged behind them
    for (int g = 0; g < 4; g++)
      base[g] = next_cycle(g, 6);
    for (int g = 0; g < 4; g++)
      if (g != 2)
        for (int pin = 0; pin < 2; pin++)
          void'(put_burst(g, pin, base[g], 60));
    stop = base[2] + 40;
    void'(put_stream(2, 0, base[2], 34, 60, 0));
    void'(put_stream(2, 1, base[2], 34, 60, 0));
    put_toggle(2, 0, stop - 6, random_range(0, 63));
    put_toggle(2, 1, stop - 6, random_range(0, 63));
    put_toggle(2, 0, stop - 5, random_range(0, 63));
    stop_clock_after(2, stop);
    epoch = model.current_epoch(2);
    wait_stopped(2);
    start = model.time_of(2, epoch, stop - 5, 63);
    for (int g = 0; g < 4; g++)
      if (g != 2)
        try_at(g, random_range(0, 1), latest(start + 500, future_time(4'b0001 << g, 4)), random32() % 2);
    wait_ns(32.0 * core_period_ns + random_real(0.0, 50.0));
    start_clock(2);
    read_anchor(2);
    void'(put_burst(2, 0, next_cycle(2, 1), 8));
    checkpoint("three edges pending at a stop", BANK_DROPS, 60.0, 1);
    check_status();
  endtask

  // orders that stress the watermark, and ties in the merge

  task automatic test_order();
    longint base[4];
    bit [31:0] data;

    bring_up(4'hF, 1, 0, 0, 0);
    align_anchor(3, 0, 600.0);
    align_anchor(2, 0, 1200.0);
    align_anchor(1, 0, 2000.0);
    checkpoint("aligned anchors", NO_DROPS);

    // ties across groups and pins; group 0's even fine codes fall on every group's grid
    for (int i = 0; i < 24; i++) begin
      time_ps_t t;
      bit [7:0] pins;
      int placed;
      t = future_time(4'hF, 6);
      t = t + 20000 - (t - model.epochs[0][model.current_epoch(0)].anchor) % 20000 + 40'(2 * random_range(1, 31) * 3125 / 10);
      pins = 8'(random32());
      if (i < 8)
        pins = i[0] ? 8'hFF : 8'b0110_0110;
      placed = 0;
      for (int p = 0; p < 8; p++) begin
        time_ps_t got;
        if (!pins[p] || !can_place(p / 2, p % 2, t))
          continue;
        got = put_at(p / 2, p % 2, t, random32() % 2);
        if (got == t)
          placed++;
      end
      if (placed < 2 && i < 8)
        stimulus_error($sformatf("tie %0d placed on %0d pins", i, placed));
      wait_ns(random_real(30.0, 120.0));
    end
    checkpoint("ties in the merge", NO_DROPS);

    // random interleaving of groups that lag each other by up to 2 us, with some ties
    for (int g = 0; g < 4; g++)
      base[g] = next_cycle(g, 6);
    for (int g = 0; g < 4; g++)
      for (int pin = 0; pin < 2; pin++)
        void'(put_stream(g, pin, base[g], 120, 25, 10));
    for (int i = 0; i < 12; i++) begin
      time_ps_t t;
      t = future_time(4'hF, 130) + 40'(i * 20000 + 625);
      for (int p = 0; p < 8; p++)
        if (chance(40) && can_place(p / 2, p % 2, t))
          void'(put_at(p / 2, p % 2, t, random32() % 2));
    end
    checkpoint("random interleaving", NO_DROPS);
    check_read(REG_RESTART_COUNT, 1, data);
  endtask

  // setup and hold windows

  task automatic configure_window(int p, int w, bit enable, bit hold, bit [1:0] own, bit [1:0] reference, bit [23:0] bound);
    spi_write(window_ctrl_address(p, w), {26'(random32()), reference, own, hold, enable});
    spi_write(window_bound_address(p, w), {8'(random32()), bound});
  endtask

  // A pair of edges: one on the reference pin at t, one on the checked pin at t + distance.
  // Polarities: bit 1 for the reference edge and bit 0 for the other, random when negative.
  task automatic window_event(int p, int distance, int polarities = -1);
    int r;
    time_ps_t t;
    time_ps_t grid;
    bit [3:0] groups;
    r = model.ref_pin[p];
    groups = (4'b0001 << (p / 2)) | (4'b0001 << (r / 2));
    t = future_time(groups, 8);
    if (distance < 0)
      t = t - 40'(distance);
    grid = t - model.epochs[0][model.current_epoch(0)].anchor;
    t = t + 20000 - grid % 20000 + 40'(625 * random_range(1, 30));
    if (polarities < 0)
      polarities = random32() % 4;
    if (can_place(r / 2, r % 2, t))
      void'(put_at(r / 2, r % 2, t, polarities[1]));
    if (can_place(p / 2, p % 2, t + 40'(distance)))
      void'(put_at(p / 2, p % 2, t + 40'(distance), polarities[0]));
  endtask

  // Like window_event, with one more edge at t - lead on the pin that the reference itself refers to.
  task automatic window_event_after(int p, int distance, int lead, bit [1:0] polarities);
    int r;
    int s;
    time_ps_t t;
    time_ps_t grid;
    bit [3:0] groups;
    r = model.ref_pin[p];
    s = model.ref_pin[r];
    groups = (4'b0001 << (p / 2)) | (4'b0001 << (r / 2)) | (4'b0001 << (s / 2));
    t = future_time(groups, 8) + 40'(lead);
    if (distance < 0)
      t = t - 40'(distance);
    grid = t - model.epochs[0][model.current_epoch(0)].anchor;
    t = t + 20000 - grid % 20000 + 40'(625 * random_range(1, 30));
    if (can_place(s / 2, s % 2, t - 40'(lead)))
      void'(put_at(s / 2, s % 2, t - 40'(lead), polarities[0]));
    else
      stimulus_error($sformatf("no room for the edge of pin %0d at %0d", s, t - 40'(lead)));
    if (can_place(r / 2, r % 2, t))
      void'(put_at(r / 2, r % 2, t, polarities[1]));
    else
      stimulus_error($sformatf("no room for the edge of pin %0d at %0d", r, t));
    if (can_place(p / 2, p % 2, t + 40'(distance)))
      void'(put_at(p / 2, p % 2, t + 40'(distance), polarities[0]));
    else
      stimulus_error($sformatf("no room for the edge of pin %0d at %0d", p, t + 40'(distance)));
  endtask

  task automatic window_events(int count);
    int distances[] = '{0, 0, 312, 313, -312, -313, 625, -625, 937, 938, -937, -938, 1250, -1250, 5000, -5000,
                        19999, 20000, -20000, 25000, 60000};
    for (int i = 0; i < count; i++) begin
      int p;
      p = random_range(0, 7);
      window_event(p, distances[random_range(0, distances.size() - 1)]);
      wait_ns(random_real(60.0, 160.0));
    end
  endtask

  task automatic test_windows();
    bit [31:0] data;
    int last;

    bring_up(4'hF, 1, 0, 1, 0);
    find_windows();
    last = model.windows - 1;
    align_anchor(3, 0, 600.0);
    align_anchor(2, 0, 1200.0);
    align_anchor(1, 0, 2000.0);
    checkpoint("aligned anchors", NO_DROPS);

    // pin 1 against pin 0 and pin 0 against pin 1, as after reset
    configure_window(1, 0, 1, 1, 2'b01, 2'b01, 938);
    configure_window(1, last, 1, 0, 2'b10, 2'b01, 1250);
    configure_window(0, 0, 1, 0, 2'b11, 2'b01, 625);
    configure_window(0, last, 1, 1, 2'b11, 2'b11, 313);
    for (int w = 1; w < last; w++)
      configure_window(1, w, 1, w % 2, 2'b11, 2'b10, 24'(20000 * w + 313));

    // pin 5 is its own reference
    spi_write(ref_address(5), 5);
    configure_window(5, 0, 1, 1, 2'b10, 2'b01, 20000);

    // pins 2 and 6 refer to each other across groups
    spi_write(ref_address(2), 6);
    spi_write(ref_address(6), 2);
    configure_window(2, 0, 1, 1, 2'b01, 2'b11, 938);
    configure_window(6, 0, 1, 0, 2'b11, 2'b11, 1250);

    // pins 3, 4 and 7 refer to pin 0, so one edge of pin 0 makes setup records in pin order
    spi_write(ref_address(3), 0);
    spi_write(ref_address(4), 0);
    spi_write(ref_address(7), 0);
    configure_window(4, 0, 1, 0, 2'b11, 2'b01, 24'hFF_FFFF);
    configure_window(7, last, 1, 0, 2'b01, 2'b11, 24'hFF_FFFF);
    configure_window(3, last, 1, 1, 2'b11, 2'b11, 0);
    check(window_ctrl_address(7, last));

    // the first window beyond WINDOWS_PER_PIN, or the spare offsets at six, reads 0 and ignores writes
    spi_write(window_ctrl_address(2, model.windows), 32'h0000_003F);
    spi_write(window_bound_address(2, model.windows), 32'h00FF_FFFF);
    check(window_ctrl_address(2, model.windows));
    check(window_bound_address(2, model.windows));

    window_event(5, 19688, 2'b10);
    window_event(5, 20000, 2'b10);
    window_event(1, 0);
    window_event(6, 0);
    window_events(36);
    checkpoint("windows, first set", NO_DROPS);

    // other kinds and polarity sets on the same pins, pin 3 across groups and pin 7 on itself
    configure_window(6, 0, 1, 1, 2'b10, 2'b01, 625);
    spi_write(ref_address(3), 6);
    spi_write(ref_address(7), 7);
    configure_window(3, 0, 1, 1, 2'b11, 2'b11, 20001);
    window_event(7, 25000, 2'b10);
    window_event(7, 40000, 2'b01);
    window_events(32);
    checkpoint("windows, second set", NO_DROPS, 60.0, 1);
    check_read(ref_address(3), 1, data);

    // A setup window of pin 6 on pin 1, whose own reference is pin 0. An edge of pin 1 must measure
    // pin 6's setup from pin 6's last edge and never from pin 0's, so each case puts the two at
    // different distances, one inside the bound and one outside.
    spi_write(ref_address(6), 1);
    configure_window(6, last, 1, 0, 2'b11, 2'b11, 1250);
    for (int i = 0; i < 4; i++) begin
      window_event_after(6, -625, 5000, {1'b1, i[0]});
      wait_ns(300.0);
      window_event_after(6, -5000, 625, {1'b0, i[0]});
      wait_ns(300.0);
    end
    checkpoint("windows, setup through a chained reference", NO_DROPS);
  endtask

  // pulse widths

  // Edges of one pin with widths around its limits, each width measured from the pin's last edge.
  task automatic width_sequence(int p, int count, int limit_low, int limit_high);
    int g;
    int pin;
    int widths[$];
    time_ps_t t;
    g = p / 2;
    pin = p % 2;
    widths = '{5000, 19688, 20000, 20312, 20313, 39687, 40000, 40313, 60000};
    if (limit_low != 0)
      widths = {widths, limit_low - 313, limit_low - 1, limit_low, limit_low + 312, limit_low + 1};
    if (limit_high != 0)
      widths = {widths, limit_high - 312, limit_high, limit_high + 1, limit_high + 313};
    t = future_time(4'b0001 << g, 6);
    t = put_at(g, pin, t, !pin_level[p]);
    for (int i = 1; i < count; i++) begin
      int width;
      bit polarity;
      width = widths[random_range(0, widths.size() - 1)];
      polarity = chance(12) ? pin_level[p] : !pin_level[p];
      if (!can_place(g, pin, t + 40'(width)))
        width += 20000;
      t = put_at(g, pin, t + 40'(width), polarity);
    end
  endtask

  task automatic test_widths();
    longint c;
    int epoch;

    bring_up(4'hF, 1, 1, 1, 0);
    spi_write(group_address(0, GREG_WIDTH_MIN0), 40000);
    spi_write(group_address(0, GREG_WIDTH_MAX0), 60000);
    spi_write(group_address(0, GREG_WIDTH_MIN1), 39993);
    spi_write(group_address(1, GREG_WIDTH_MIN0), 40313);
    spi_write(group_address(1, GREG_WIDTH_MAX1), 50000);
    spi_write(group_address(2, GREG_WIDTH_MAX0), 40000);
    spi_write(group_address(3, GREG_WIDTH_MIN1), 21250);
    spi_write(group_address(3, GREG_WIDTH_MAX1), 41250);
    check(group_address(0, GREG_WIDTH_MIN1));
    check(group_address(3, GREG_WIDTH_MAX1));

    for (int p = 0; p < 8; p++) begin
      int limits[8][2] = '{'{40000, 60000}, '{39993, 0}, '{40313, 0}, '{0, 50000}, '{0, 40000}, '{0, 0}, '{0, 0}, '{21250, 41250}};
      width_sequence(p, 20, limits[p][0], limits[p][1]);
      wait_ns(random_real(300.0, 500.0));
    end
    checkpoint("pulse widths", NO_DROPS);

    // a restart forgets the last edge, so the first edge after it has no width
    epoch = model.current_epoch(1);
    c = next_cycle(1, 4);
    put_toggle(1, 0, c, 10);
    put_toggle(1, 1, c, 20);
    stop_clock_after(1, c + 5);
    wait_stopped(1);
    wait_ns(40.0 * core_period_ns);
    start_clock(1);
    read_anchor(1);
    c = next_cycle(1, 1);
    put_toggle(1, 0, c, 11);
    put_toggle(1, 1, c + 1, 3);
    put_toggle(1, 0, c + 1, 40);
    put_toggle(1, 1, c + 2, 0);
    checkpoint("widths across a restart", NO_DROPS);
    check_ring(0, 1);
    check_ring(3, 1);
    for (int p = 0; p < 8; p++)
      if (p != 0 && p != 3)
        check(ring_address(p / 2, p % 2, (model.ring_index[p] + RING_ENTRIES - 2) % RING_ENTRIES));

    // one pin failing its width at 50 M/s for 20 us, with no trace
    set_ctrl(4'hF, 0, 1, 1);
    spi_write(group_address(1, GREG_WIDTH_MIN0), 30000);
    void'(put_burst(1, 0, next_cycle(1, 6), 1000));
    checkpoint("one pin failing its width for 20 us", BANK_DROPS, 60.0, 1);
    check(group_address(1, GREG_EDGE_COUNT0));
  endtask

  // FIFO overflow and record drops

  task automatic test_overflow();
    realtime burst_start;
    realtime written;
    bit [31:0] data;
    bit error;
    int dropped;
    longint c;

    // Group 1 runs 16 us behind the others, so nothing of group 0 leaves meanwhile. Group 0's
    // PERIOD has a fraction, so that a rebase leaves one in its anchor.
    apply_reset(random_range(8, 16));
    spi_write(offset_address(1), -32'sd16_000_000);
    spi_write(group_address(0, GREG_PERIOD), PERIOD_RESET + 3);
    set_ctrl(4'hF, 1, 0, 1);
    start_groups(4'hF);
    for (int g = 0; g < 4; g++)
      read_anchor(g, ANCHOR_CHIP);
    read_base(0);

    // 320 edges on each pin into FIFOs of 256 that are not drained. The trace of both
    // bursts overfills the banks.
    burst_start = $realtime;
    c = next_cycle(0, 4);
    void'(put_burst(0, 0, c, 320));
    void'(put_burst(0, 1, c, 320));

    // PERIOD written while the FIFOs hold words from before the switch count, which keeps
    // the change pending for about 16 us. The same value again keeps every time as it was.
    // A second write meanwhile is refused with cfg_err and has no effect.
    wait_ns(1000.0);
    spi_write(group_address(0, GREG_PERIOD), PERIOD_RESET + 3);
    written = spi_write_time;
    spi_write(group_address(0, GREG_PERIOD), PERIOD_RESET + 40);
    spi_read(group_address(0, GREG_STATUS), data, error);
    $display("group 0 STATUS %02h %0.1f ns after its PERIOD write", data[7:0], spi_read_time - written);
    if (!data[3])
      fail($sformatf("group 0 STATUS bit 3 is 0 while its period change waits behind a full FIFO (STATUS %08h)", data));
    model.rebase_unsettled(0);
    check(group_address(0, GREG_PERIOD));
    wait_planned_out();
    wait_ns(300.0);
    spi_read(group_address(0, GREG_OVERFLOW_COUNT), data, error);
    for (int pin = 0; pin < 2; pin++) begin
      dropped = data[16 * pin +: 16];
      if (dropped < 320 - 256 - 48 || dropped > 320 - 256)
        fail($sformatf("OVERFLOW_COUNT of pin %0d is %0d after 320 edges into a FIFO of 256 that was not drained", pin, dropped));
      model.drop_last(pin, dropped, burst_start);
    end
    check(group_address(0, GREG_STATUS));
    spi_write(group_address(0, GREG_STATUS), 32'h0000_0002);
    check(group_address(0, GREG_STATUS));
    spi_write(group_address(0, GREG_STATUS), 32'h0000_0001);
    check(group_address(0, GREG_STATUS));
    finish_rebase(0);
    checkpoint("FIFO overflow on both pins", BANK_DROPS, 80.0);
    check_group_counters(0);

    // pins 1 to 3 refer to pin 0 with a setup window that always fires
    for (int p = 2; p < 4; p++)
      spi_write(ref_address(p), 0);
    for (int p = 1; p < 4; p++)
      configure_window(p, 0, 1, 0, 2'b11, 2'b11, 24'hFF_FFFF);
    configure_window(0, 0, 1, 1, 2'b11, 2'b11, 24'hFF_FFFF);
    spi_write(group_address(0, GREG_WIDTH_MIN0), 32'h7FFF_FFFF);
    set_ctrl(4'hF, 1, 1, 1);

    // one stored edge on every pin but pin 0, then 100 edges of pin 0 held behind group 1
    for (int p = 1; p < 8; p++)
      put_toggle(p / 2, p % 2, next_cycle(p / 2, 4), random_range(0, 63));
    stop_clock(2);
    stop_clock(3);
    c = next_cycle(0, 12);
    void'(put_burst(0, 0, c, 100));
    wait_planned_out();
    wait_ns(300.0);

    // once group 1 has stopped and drained, the burst leaves at one edge per cycle with six records each
    stop_clock(1);
    queue_drop_kept = 7 + 100 + QUEUE_RECORDS;
    queue_drop_tolerance = 8;
    checkpoint("record queue overflow", QUEUE_DROPS, 80.0, 1);
  endtask

  // SPI access

  function automatic realtime rise_time_of(int g, longint cycle);
    return run_start_time[g] + real'(cycle - run_first_cycle[g]) * 2.0 * cap_half_ns[g];
  endfunction

  // A ring read gives either the error status with data 0, or the entry.
  task automatic do_ring_read(int g, int pin, int entry, bit may_fail, bit may_succeed, string label);
    bit [31:0] data;
    bit error;
    int p;
    p = 2 * g + pin;
    spi_read(ring_address(g, pin, entry), data, error);
    ring_read_refused = error;
    if (error) begin
      if (!may_fail)
        fail($sformatf("%s: ring read of pin %0d entry %0d gave the error status", label, p, entry));
      if (data != 0)
        fail($sformatf("%s: ring read with the error status returned %08h, not 0", label, data));

      // A refused read reads no entry, so RING_HIGH keeps the last one.
      if (ring_high_known[g]) begin
        spi_read(group_address(g, GREG_RING_HIGH), data, error);
        if (data[15:0] != ring_high_value[g])
          fail($sformatf("%s: RING_HIGH is %04h after a refused ring read, expected %04h from the last read", label, data[15:0], ring_high_value[g]));
      end
    end else begin
      if (!may_succeed)
        fail($sformatf("%s: ring read of pin %0d gave no error status", label, p));
      else if (model.ring_written[p][entry] && data != model.ring[p][entry][31:0])
        fail($sformatf("%s: ring read of pin %0d entry %0d returned %08h, expected %08h", label, p, entry, data, model.ring[p][entry][31:0]));
      if (model.ring_written[p][entry]) begin
        ring_high_known[g] = 1;
        ring_high_value[g] = model.ring[p][entry][47:32];
      end else begin
        ring_high_known[g] = 0;
      end
    end
  endtask

  task automatic do_check_chip_time();
    bit [31:0] low_word;
    bit [31:0] high_word;
    bit error;
    longint cycle;
    time_ps_t at;
    time_ps_t lower;
    time_ps_t upper;
    spi_read(REG_CHIP_TIME_LO, low_word, error);
    cycle = spi_read_cycle;
    spi_read(REG_CHIP_TIME_HI, high_word, error);
    if (high_word[31:8] != 0)
      fail($sformatf("CHIP_TIME_HI is %08h, above its 8 bits", high_word));
    at = {high_word[7:0], low_word};
    lower = chip_time_low(cycle);
    upper = chip_time_high(cycle + 30);
    if (earlier(at, lower) || earlier(upper, at))
      fail($sformatf("chip time read as %0d, expected %0d to %0d", at, lower, upper));
  endtask

  typedef struct {
    int entry;
    bit [31:0] data;
    bit [31:0] high;
    realtime read_time;
    bit [31:0] settled;
    realtime settled_time;
  } collision_t;

  task automatic test_spi();
    string outcomes;
    bit [31:0] data;
    bit error;
    int g;
    int p;
    int entry;
    longint c;
    longint stop;
    realtime issue;
    collision_t collisions[$];
    bit [12:0] rw_addresses[$];

    apply_reset(random_range(8, 16));
    find_windows();
    spi_write(REG_CHIP_STEP, random32() | 32'h8000_0000);

    // values after reset
    check(REG_ID);
    check(REG_CTRL);
    check_status();
    check(REG_DROP_BANK);
    check(REG_RESTART_COUNT);
    spi_read(REG_SNAP_CYCLES, data, error);
    if (data != 0 || error)
      fail($sformatf("SNAP_CYCLES after reset is %08h, error %0d", data, error));
    spi_read(REG_CHIP_TIME_HI, data, error);
    if (data != 0 || error)
      fail($sformatf("CHIP_TIME_HI before any read of CHIP_TIME_LO is %08h", data));
    g = random_range(0, 3);
    check(offset_address(g));
    check(anchor_hi_address(g ^ 1));
    p = random_range(0, 7);
    check(ref_address(p));
    check(window_bound_address(p ^ 3, random_range(0, WINDOW_SLOTS - 1)));
    for (int r = 0; r <= GREG_ANCHOR_LO; r += 2)
      check(group_address(g, r));
    for (int r = GREG_SNAP_COUNT_LO; r <= GREG_BASE_COUNT_HI; r++)
      check(group_address(g ^ 3, r));
    check(REG_SNAP_TIME_LO);
    check(REG_SNAP_TIME_HI);
    check(group_address(g ^ 1, GREG_BIN));
    check(group_address(g ^ 2, GREG_RING_INDEX));
    check(REG_CHIP_STEP);
    check_chip_time();

    // Chip time back at its usual rate, so that anchors follow the groups' own time again.
    spi_write(REG_CHIP_STEP, CHIP_STEP_RESET);

    // writes read back
    rw_addresses = '{offset_address(3), ref_address(2), window_ctrl_address(5, model.windows - 1), window_bound_address(6, model.windows - 1),
                     group_address(2, GREG_BIN), group_address(0, GREG_WIDTH_MAX1), REG_CTRL};
    foreach (rw_addresses[i]) begin
      spi_write(rw_addresses[i], random32() & (rw_addresses[i] == REG_CTRL ? 32'hFFFF_FFF0 : 32'hFFFF_FFFF));
      check(rw_addresses[i]);
    end
    // writes to unused addresses in the top's space change nothing
    for (int q = 2; q < 8; q++)
      spi_write(13'(16 * q + 1), 32'h0000_003F);
    for (int q = 0; q < 8; q++)
      check(window_ctrl_address(q, 0));
    spi_write(offset_address(3), 0);
    spi_write(group_address(2, GREG_BIN), BIN_RESET);
    spi_write(REG_ID, random32());
    spi_write(group_address(1, GREG_EDGE_COUNT0), random32());
    spi_write(group_address(3, GREG_ANCHOR_HI), random32());
    spi_write(group_address(1, GREG_BASE_COUNT_LO), random32());
    spi_write(group_address(0, GREG_ANCHOR_FRACTION), random32());
    spi_write(REG_SNAP_TIME_HI, random32());

    // unused addresses
    check(13'h01C);
    check(13'h180);
    check(group_address(1, 'h013));
    spi_write(group_address(2, 'h0FF), random32());

    // frames cut short perform no write
    spi_write(REG_CTRL, 32'h0000_007F, 40);
    spi_write(offset_address(1), 32'h0BAD_F00D, 55);
    spi_frame(0, REG_ID, 0, data, error, 20);
    check(REG_CTRL);
    check(offset_address(1));
    check(REG_ID);
    check(group_address(1, GREG_EDGE_COUNT0));
    check(group_address(3, GREG_ANCHOR_HI));
    check(group_address(1, GREG_BASE_COUNT_LO));
    check(group_address(0, GREG_ANCHOR_FRACTION));
    check(REG_SNAP_TIME_HI);

    // snapshot with nothing moving
    take_snapshot(4'b0101);
    check_snapshot();

    // a group that never started answers for its registers but not for its ring
    spi_write(group_address(2, GREG_WIDTH_MAX1), 32'h0001_2345);
    check(group_address(2, GREG_WIDTH_MAX1));
    ring_read(2, 0, 0, 1, 0, "group 2 after chip reset");
    set_ctrl(4'b0101, 1, 1, 0);
    ring_read(2, 1, 0, 1, 0, "group 2 enabled with its clock stopped");
    check_status();
    start_clock(0);
    start_clock(2);
    read_anchor(0);
    read_anchor(2);
    read_base(2);
    c = next_cycle(2, 4);
    for (int i = 0; i < 6; i++) begin
      put_toggle(2, 0, c + 2 * i, random_range(0, 63));
      put_toggle(2, 1, c + 2 * i + 1, random_range(0, 63));
    end
    checkpoint("group 2 running", NO_DROPS);
    check_ring(4, 1);

    // stopped and gated, with its count still in two snapshots
    stop_clock(2);
    wait_stopped(2);
    wait_ns(1000.0);
    for (int i = 0; i < 2; i++) begin
      take_snapshot(4'b0100);
      check_snapshot();
    end
    entry = (model.ring_index[4] + RING_ENTRIES - 1) % RING_ENTRIES;
    ring_read(2, 0, entry, 1, 0, "group 2 stopped and drained");
    spi_write(group_address(2, GREG_WIDTH_MIN1), 32'h0000_4E20);
    check(group_address(2, GREG_WIDTH_MIN1));
    check(group_address(2, GREG_STATUS));
    check_status();

    // reads issued around the restart, and around the gate closing after the stop
    for (int j = 0; j < 2; j++) begin
      issue = $realtime + 50.0 + 15.0 * 2.0 * SPI_HALF_NS;
      fork
        ring_read(2, 0, entry, 1, 1, "ring read at a restart");
        begin
          wait_ns(issue - $realtime - real'(j + 1) * core_period_ns);
          start_clock(2);
        end
      join
      read_anchor(2);
      c = next_cycle(2, 2);
      put_toggle(2, 0, c, random_range(0, 63));
      put_toggle(2, 1, c + 1, random_range(0, 63));
      stop = c + 60;
      stop_clock_after(2, stop);
      issue = rise_time_of(2, stop) + 2.0 * cap_half_ns[2] + 5.0 * core_period_ns + real'(4 * j) * core_period_ns;
      wait_ns(issue - $realtime - 50.0 - 15.0 * 2.0 * SPI_HALF_NS);
      ring_read(2, 0, entry, 1, 1, "ring read as the gate closes");
      wait_stopped(2);
      wait_ns(32.0 * core_period_ns);
    end
    checkpoint("restarts with ring reads", NO_DROPS);

    // Ring reads swept across the cycle in which the gate closes after a stop, on two
    // entries in turn, so that a read that the SRAM never saw cannot pass with the entry
    // of the read before.
    outcomes = "";
    for (int k = 0; k < 10; k++) begin
      start_clock(2);
      stop = cap_cycle[2] + 90;
      stop_clock_after(2, stop);
      issue = rise_time_of(2, stop) + 2.0 * cap_half_ns[2] + real'(k - 5) * core_period_ns;
      wait_ns(issue - $realtime - 50.0 - 15.0 * 2.0 * SPI_HALF_NS);
      ring_read(2, 0, (entry + RING_ENTRIES - k % 2) % RING_ENTRIES, 1, 1, "ring read swept across the gate closing");
      outcomes = {outcomes, ring_read_refused ? "e" : "d"};
      wait_stopped(2);
      wait_ns(32.0 * core_period_ns);
    end
    $display("ring reads from 5 core cycles before to 4 after the capture edge that did not come: %s (d data, e error)", outcomes);
    if (outcomes[0] != "d" || outcomes[9] != "e")
      stimulus_error($sformatf("the sweep of ring reads did not cross the gate closing: %s", outcomes));

    // disabled and in group reset
    set_ctrl(4'b0001, 1, 1, 0);
    wait_ns(2000.0);
    ring_read(2, 0, entry, 1, 0, "group 2 disabled");
    spi_write(group_address(2, GREG_WIDTH_MIN0), 32'h0000_3039);
    check(group_address(2, GREG_WIDTH_MIN0));
    check_status();

    // enabled again, with a ring read as its clock starts and one after
    set_ctrl(4'b0101, 1, 1, 0);
    issue = $realtime + 50.0 + 15.0 * 2.0 * SPI_HALF_NS;
    fork
      ring_read(2, 0, entry, 1, 1, "ring read as the group leaves reset");
      begin
        wait_ns(issue - $realtime - 3.0 * core_period_ns);
        start_clock(2);
      end
    join
    read_anchor(2);
    ring_read(2, 0, entry, 0, 1, "group 2 running again");

    // ring reads against edge writes of the same pin, one edge in three cycles, so that an entry is
    // written again only after the read that follows the colliding one
    set_ctrl(4'b0101, 0, 0, 0);
    c = next_cycle(0, 4);
    void'(put_burst(0, 0, c, 300));
    for (int i = 0; i < 3300; i++)
      if (i % 3 == 0)
        put_toggle(0, 0, c + 300 + i, random_range(0, 63));
    wait_cycle(0, c + 300);
    for (int k = 0; k < 3; k++) begin
      collision_t hit;
      realtime written;
      longint target;
      int order;
      issue = $realtime + 50.0 + 15.0 * 2.0 * SPI_HALF_NS;
      written = issue - random_real(20.0, 120.0);
      target = run_first_cycle[0] + longint'((written - run_start_time[0]) / (2.0 * cap_half_ns[0]));
      order = int'(target - c);
      if (order > 300)
        order = 300 + (order - 300) / 3;
      hit.entry = (model.ring_index[0] + order) % RING_ENTRIES;
      spi_read(ring_address(0, 0, hit.entry), hit.data, error);
      hit.read_time = spi_read_time;
      if (error)
        fail("ring read of a running group gave the error status");
      spi_read(group_address(0, GREG_RING_HIGH), hit.high, error);
      ring_high_known[0] = 0;
      spi_read(ring_address(0, 0, hit.entry), hit.settled, error);
      hit.settled_time = spi_read_time;
      collisions.push_back(hit);
    end
    check(group_address(0, GREG_PERIOD));
    checkpoint("ring reads against edge writes", NO_DROPS);
    foreach (collisions[i]) begin
      ring_entry_t matched;
      ring_entry_t settled;
      if (!model.ring_read_matches(0, collisions[i].entry, collisions[i].read_time, 1000.0, collisions[i].data, matched))
        fail($sformatf("ring read of entry %0d during its write returned %08h, neither the old nor the new entry",
                       collisions[i].entry, collisions[i].data));
      else if (collisions[i].high[15:0] != matched[47:32])
        fail($sformatf("RING_HIGH after a read of entry %0d is %04h, expected %04h", collisions[i].entry, collisions[i].high[15:0], matched[47:32]));
      if (!model.ring_read_matches(0, collisions[i].entry, collisions[i].settled_time, 0.0, collisions[i].settled, settled))
        fail($sformatf("entry %0d read again after the collision holds %08h, not the edge written meanwhile", collisions[i].entry, collisions[i].settled));
    end
    check(group_address(0, GREG_RING_INDEX));

    // snapshot and counters
    take_snapshot(4'b0101);
    check_snapshot();
    check_chip_time();
    check(REG_RESTART_COUNT);
  endtask

  // After take_snapshot with nothing moving: the edges, and the counts of groups whose clocks
  // have not run since the snapshot before.
  bit still_count_known[4];
  longint still_count[4];
  longint still_cap_cycle[4];

  task automatic do_check_snapshot();
    bit [31:0] data;
    bit error;
    spi_read(REG_SNAP_EDGES, data, error);
    if (data != model.edge_count)
      fail($sformatf("SNAP_EDGES is %0d with nothing moving, EDGE_COUNT is %0d", data, model.edge_count));
    for (int g = 0; g < 4; g++) begin
      if (cap_running[g])
        continue;
      if (still_count_known[g] && still_cap_cycle[g] == cap_cycle[g] && still_count[g] != snapshot_count[g])
        fail($sformatf("group %0d SNAP_COUNT moved from %0d to %0d while its clock was stopped", g, still_count[g], snapshot_count[g]));
      still_count_known[g] = 1;
      still_count[g] = snapshot_count[g];
      still_cap_cycle[g] = cap_cycle[g];
    end
  endtask

  // resets

  // Brings every group up again after a chip reset, starting each by its clock.
  task automatic restart_all(bit trace, bit width_records);
    for (int g = 0; g < 4; g++)
      if (cap_running[g])
        stop_clock(g);
    for (int g = 0; g < 4; g++)
      wait_stopped(g);
    set_ctrl(4'hF, trace, width_records, 0);
    start_groups(4'hF);
    for (int g = 0; g < 4; g++)
      read_anchor(g, ANCHOR_CHIP);
  endtask

  task automatic put_traffic(bit [3:0] groups, int cycles, int percent);
    for (int g = 0; g < 4; g++)
      if (groups[g])
        for (int pin = 0; pin < 2; pin++)
          void'(put_stream(g, pin, next_cycle(g, 4), cycles, percent, 5));
  endtask

  task automatic test_resets();
    bit [31:0] data;
    bit error;
    longint c;

    // random stimulus before any reset, never judged
    rst_n = 1;
    for (int g = 0; g < 4; g++) begin
      wait_ns(random_real(0.0, 9.0));
      start_clock(g);
    end
    for (int i = 0; i < 40; i++) begin
      spi_cs_n = random32() % 2;
      spi_sclk = random32() % 2;
      spi_mosi = random32() % 2;
      wait_ns(random_real(5.0, 30.0));
    end
    spi_sclk = 0;
    spi_cs_n = 1;

    // chip reset at its minimum length, with an SPI frame starting in the first cycle after it
    apply_reset(8);
    check(REG_ID);
    check(REG_CTRL);
    check(REG_EDGE_COUNT);

    // groups 0 and 1 start by their enable while their clocks run, groups 2 and 3 by their clocks
    stop_clock(2);
    stop_clock(3);
    wait_stopped(2);
    wait_stopped(3);
    set_ctrl(4'hF, 1, 0, 0);
    for (int g = 0; g < 2; g++) begin
      put_toggle(g, 0, next_cycle(g, 2), random_range(0, 63));
      put_toggle(g, 1, next_cycle(g, 3), random_range(0, 63));
    end
    start_clock(2);
    start_clock(3);
    for (int g = 2; g < 4; g++) begin
      put_toggle(g, 0, first_allowed[g], random_range(0, 63));
      put_toggle(g, 1, first_allowed[g] + 1, random_range(0, 63));
    end
    for (int g = 0; g < 4; g++)
      read_anchor(g);
    wait_planned_out();
    resolve_k0(0, 0);
    resolve_k0(1, 0);
    put_traffic(4'hF, 60, 40);
    checkpoint("after a chip reset from a random state", NO_DROPS);

    // chip reset in each cycle of an edge's way from the pin to the result port
    for (int j = 0; j < 10; j++) begin
      int delay;
      delay = j < 7 ? j : 12 * (j - 5);
      set_ctrl(4'b0001, 1, 0, 0);
      c = next_cycle(0, 2);
      put_toggle(0, 0, c, random_range(0, 63));
      wait_cycle(0, c);
      wait_ns(4.6);
      wait_core(delay);
      apply_reset(8, BEFORE_RESET_ONE_TRACE);
      wait_ns(1500.0);
      if (phase_received.size() != 0)
        fail($sformatf("a record left after a chip reset %0d cycles after its edge", delay));
      if (j == 4 || j == 9) begin
        check(REG_EDGE_COUNT);
        check(REG_RECORD_COUNT);
      end
    end

    // chip reset in each cycle around the issue of an SPI write
    for (int j = -1; j < 2; j++) begin
      bit [31:0] ignored;
      fork
        spi_frame(1, offset_address(0), 32'h1234_5678, ignored, error);
        begin
          wait_ns(50.0 + 55.0 * 2.0 * SPI_HALF_NS + real'(j) * core_period_ns);
          apply_reset(8);
        end
      join
      check(offset_address(0));
    end

    // chip reset while spi_miso shows a 1 of ID, with the frame cut during the reset
    fork
      begin
        bit [31:0] ignored;
        spi_frame(0, REG_ID, 0, ignored, error, 26);
      end
      begin
        wait_ns(50.0 + 25.0 * 2.0 * SPI_HALF_NS + 10.0);
        apply_reset(20);
      end
    join
    wait_ns(200.0);
    check(REG_ID);

    // chip reset in traffic, during an SPI frame, with records leaving
    restart_all(1, 0);
    put_traffic(4'hF, 100, 40);
    wait_cycle(0, cap_cycle[0] + 60);
    fork
      spi_frame(0, REG_RESTART_COUNT, 0, data, error);
      begin
        wait_ns(random_real(500.0, 3000.0));
        apply_reset(8, BEFORE_RESET_IN_ORDER);
      end
    join
    check(REG_CTRL);
    check(REG_EDGE_COUNT);
    check(REG_RECORD_COUNT);
    check(REG_RESTART_COUNT);
    check(group_address(1, GREG_PERIOD));

    // group reset in traffic: group 1 is disabled while its FIFOs still hold a burst, then enabled while its clock runs
    restart_all(1, 0);
    put_traffic(4'b1101, 60, 50);
    void'(put_burst(1, 0, next_cycle(1, 4), 40));
    void'(put_burst(1, 1, next_cycle(1, 4), 40));
    while (planned(1))
      @(posedge core_clk);
    set_ctrl(4'b1101, 1, 0, 0);
    wait_ns(3000.0);
    check_status();
    set_ctrl(4'hF, 1, 0, 0);
    put_toggle(1, 0, next_cycle(1, 2), random_range(0, 63));
    put_toggle(1, 1, next_cycle(1, 2), random_range(0, 63));
    read_anchor(1);
    wait_planned_out();
    resolve_k0(1, 0);
    put_traffic(4'b0010, 30, 50);
    checkpoint("group reset in traffic", BANK_DROPS);
    disables_while_sending();

    // capture reset in traffic: group 2 stops for 32 cycles behind a backlog, then takes edges from its fifth cycle
    put_traffic(4'b1011, 50, 60);
    void'(put_burst(2, 0, next_cycle(2, 4), 30));
    void'(put_burst(2, 1, next_cycle(2, 4), 30));
    stop_clock(2);
    wait_stopped(2);
    wait_ns(32.0 * core_period_ns);
    start_clock(2);
    put_toggle(2, 0, first_allowed[2], random_range(0, 63));
    put_toggle(2, 1, first_allowed[2], random_range(0, 63));
    read_anchor(2);
    checkpoint("capture reset in traffic", BANK_DROPS);

    // all resets together: group 1 disabled, group 2 stopped, the others in traffic, an SPI frame under way
    set_ctrl(4'b1101, 1, 0, 0);
    stop_clock(2);
    put_traffic(4'b1001, 100, 50);
    wait_stopped(2);
    wait_cycle(0, cap_cycle[0] + 40);
    fork
      spi_frame(0, group_address(3, GREG_EDGE_COUNT0), 0, data, error);
      begin
        wait_ns(random_real(200.0, 2000.0));
        apply_reset(8, BEFORE_RESET_IN_ORDER);
      end
    join
    check(REG_CTRL);
    check(REG_EDGE_COUNT);
    check(group_address(3, GREG_EDGE_COUNT0));
    check(group_address(2, GREG_RING_INDEX));
    restart_all(1, 1);
    put_traffic(4'hF, 40, 40);
    checkpoint("after all resets together", NO_DROPS);

    // SPI frames during a chip reset are ignored, also one that is still running when the reset ends
    fork
      apply_reset(200);
      begin
        bit [31:0] ignored;
        wait_ns(50.0 * core_period_ns);
        spi_frame(1, REG_CTRL, 32'h0000_007F, ignored, error);
      end
    join
    check(REG_CTRL);
    check(REG_ID);

    frames_across_reset_end();
    starts_below_zero();
    floor_below_zero(3);
    base_across_group_reset(2);
  endtask

  // SPI frames open when the chip reset ends
  // The master lowers spi_cs_n while rst_n is low and sends a write of 0x123 to WIDTH_MIN0 of
  // group 0, with zeros in its turnaround and status bits. The reset ends 1 to 3 ns after
  // spi_sclk falls in the 3rd, 5th, 8th or 40th bit of the frame, so a slave that counts bits
  // from the end of the reset takes the rest of the frame for one of its own. The frame must be
  // ignored whole: no register changes, and spi_miso stays low until spi_cs_n rises.
  task automatic frames_across_reset_end();
    int ends[4] = '{3, 5, 8, 40};
    foreach (ends[i]) begin
      int cycles;
      bit miso_high;
      cycles = int'($ceil(2.0 * SPI_HALF_NS * real'(ends[i]) / core_period_ns)) + 2;
      miso_high = 0;
      fork
        apply_reset(cycles);
        begin
          realtime first_edge;
          bit [31:0] ignored;
          bit error;
          wait (rst_n == 0);
          @(posedge core_clk);
          first_edge = $realtime;
          wait_ns(first_edge + real'(cycles - 1) * core_period_ns - 0.2 - 2.0 * SPI_HALF_NS * real'(ends[i]) - $realtime);
          spi_zero_fill = 1;
          spi_frame(1, group_address(0, GREG_WIDTH_MIN0), 32'h0000_0123, ignored, error);
          spi_zero_fill = 0;
        end
        begin
          wait (rst_n == 0);
          wait (rst_n == 1);
          while (!spi_cs_n) begin
            @(posedge core_clk);
            if (spi_miso !== 1'b0)
              miso_high = 1;
          end
        end
      join
      if (miso_high)
        fail($sformatf("spi_miso rose in a frame that was open when the chip reset ended after %0d of its bits", ends[i]));
      check(offset_address(0));
      check(group_address(0, GREG_WIDTH_MIN0));
    end
  endtask

  // stops and restarts

  task automatic test_restart();
    longint c;
    longint stop;
    longint base[4];
    int epoch;
    time_ps_t last;
    bit [31:0] data;
    bit error;
    int backlog;
    realtime stopped_at;

    bring_up(4'hF, 1, 0, 0, 0);

    // stops of 32 core cycles after odd and even numbers of capture cycles, while the others stream
    for (int i = 0; i < 8; i++) begin
      int g;
      bit odd;
      g = i % 4;
      odd = i / 4;
      for (int h = 0; h < 4; h++)
        if (h != g)
          for (int pin = 0; pin < 2; pin++)
            void'(put_stream(h, pin, next_cycle(h, 4), 60, 30, 0));
      c = next_cycle(g, 4);
      void'(put_stream(g, 0, c, 20, 50, 0));
      void'(put_stream(g, 1, c, 20, 50, 0));
      stop = c + 24;
      if (((stop - run_first_cycle[g] + 1) % 2 == 1) != odd)
        stop++;
      stop_clock_after(g, stop);
      wait_stopped(g);
      wait_ns(32.0 * core_period_ns + 0.01);
      start_clock(g);
      void'(put_burst(g, i % 2, first_allowed[g], 6));
      read_anchor(g);
      wait_ns(random_real(100.0, 600.0));
    end
    checkpoint("short stops", BANK_DROPS);
    check(REG_RESTART_COUNT);

    // A stop of 32 core cycles right after a 256-edge burst, while the other groups stream at
    // full rate. Group 3 stops too, so that it restarts with its own edges still buffered in
    // the top, all earlier than chip time, and its proposal must be chip time. The burst
    // starts early in a span of chip time whose bit 24 is 0, so that those times and chip
    // time differ only in their low 24 bits.
    wait_chip_time_span(1_000_000);
    for (int g = 0; g < 4; g++)
      base[g] = next_cycle(g, 6);
    void'(put_burst(0, 0, base[0], 256));
    for (int g = 1; g < 4; g++)
      for (int pin = 0; pin < 2; pin++)
        void'(put_burst(g, pin, base[g], 256));
    stop_clock_after(0, base[0] + 259);
    stop_clock_after(3, base[3] + 259);
    wait_stopped(0);
    wait_stopped(3);
    wait_ns(32.0 * core_period_ns + 0.01);
    start_clock(0);
    start_clock(3);
    void'(put_burst(0, 1, first_allowed[0], 40));
    for (int g = 1; g < 4; g++)
      for (int pin = 0; pin < 2; pin++)
        void'(put_stream(g, pin, next_cycle(g, 2), 60, 30, 0));
    read_anchor(0);
    read_anchor(3, ANCHOR_CHIP);
    checkpoint("stop right after a 256-edge burst", BANK_DROPS, 80.0);
    check(group_address(0, GREG_OVERFLOW_COUNT));

    // A stop of 20 us with a backlog on pin 0 and none on pin 1: the group drains with its
    // own times and is gated, and the others stream on. Only pin 0 makes records, each
    // edge a short pulse, so that the banks lose none of them.
    spi_write(group_address(0, GREG_WIDTH_MIN0), 32'h7FFF_FFFF);
    set_ctrl(4'hF, 0, 1, 0);
    for (int g = 0; g < 4; g++)
      base[g] = next_cycle(g, 6);
    void'(put_burst(0, 0, base[0], 200));
    for (int g = 1; g < 4; g++)
      for (int pin = 0; pin < 2; pin++) begin
        void'(put_burst(g, pin, base[g], 200));
        void'(put_stream(g, pin, base[g] + 200, 1200, 8, 0));
      end
    stop_clock_after(0, base[0] + 203);
    wait_stopped(0);
    stopped_at = $realtime;
    spi_read(group_address(0, GREG_EDGE_COUNT0), data, error);
    backlog = 200 - int'(data - model.pin_edges[0]);
    $display("pin 0 still holds %0d edges %0.1f ns after its stop", backlog, spi_read_time - stopped_at);
    if (backlog < 50)
      stimulus_error($sformatf("the backlog of pin 0 is only %0d edges", backlog));
    wait_ns(9000.0 - ($realtime - stopped_at));
    check_status();
    spi_read(REG_EDGE_COUNT, data, error);
    check_streaming(data, spi_read_time, 1500.0);
    wait_ns(20000.0 - ($realtime - stopped_at));
    start_clock(0);
    void'(put_burst(0, 1, first_allowed[0], 8));
    void'(put_burst(0, 0, first_allowed[0] + 4, 8));
    read_anchor(0);
    checkpoint("backlog on one pin at a stop of 20 us", NO_DROPS, 80.0, 1);
    check_group_counters(0);
    spi_write(group_address(0, GREG_WIDTH_MIN0), 0);
    set_ctrl(4'hF, 1, 0, 0);

    // a stopped group that has drained is gated
    stop_clock(1);
    wait_stopped(1);
    wait_ns(1500.0);
    check_status();
    check(group_address(1, GREG_STATUS));
    start_clock(1);
    read_anchor(1);

    // A run without edges, a stop until the gate closes and a restart with OFFSET 200 us
    // lower. The gate drops the floor, so the new run is timed from the proposal, below
    // the anchor of the empty run.
    epoch = model.current_epoch(1);
    wait_ns(500.0);
    stop_clock(1);
    wait_stopped(1);
    wait_ns(1500.0);
    spi_read(REG_STATUS, data, error);
    if (!data[9])
      fail($sformatf("group 1 is not gated 1.5 us after a stop that followed a run without edges (STATUS %04h)", data[15:0]));
    spi_write(offset_address(1), -32'sd200_000_000);
    start_clock(1);
    model.note_gated(1, epoch + 1);
    void'(put_burst(1, 0, first_allowed[1], 4));
    void'(put_burst(1, 1, first_allowed[1], 4));
    read_anchor(1);
    if (!earlier(model.epochs[1][epoch + 1].proposal, model.epochs[1][epoch].anchor))
      stimulus_error($sformatf("the proposal %0d after the run without edges is not below that run's anchor %0d",
                               model.epochs[1][epoch + 1].proposal, model.epochs[1][epoch].anchor));
    checkpoint("gated restart after a run without edges, OFFSET lowered", NO_DROPS);

    // back to chip time
    stop_clock(1);
    wait_stopped(1);
    wait_ns(1500.0);
    spi_write(offset_address(1), 0);
    start_clock(1);
    read_anchor(1, ANCHOR_CHIP);

    // the anchor after the last released edge when nothing else is later
    align_anchor(2, 0, 600.0);
    checkpoint("anchor after the last released edge", NO_DROPS);

    // Group 3 counts 25% fast, so its edges wait in the top's buffer, ahead of every other group.
    // After its restart the anchor follows the latest of them, and the new edges sort after them.
    stop_clock(3);
    wait_stopped(3);
    write_timing(3, GREG_PERIOD, 25000 * 256);
    start_clock(3);
    read_anchor(3);
    c = next_cycle(3, 4);
    for (int i = 0; i < 20; i++)
      put_toggle(3, i % 2, c + 20 * i, random_range(0, 63));
    epoch = model.current_epoch(3);
    stop = c + 384;
    stop_clock_after(3, stop);
    wait_stopped(3);
    wait_ns(32.0 * core_period_ns + 0.01);
    start_clock(3);
    void'(put_burst(3, 0, first_allowed[3], 4));
    void'(put_burst(3, 1, first_allowed[3], 4));
    foreach (model.pending[i])
      if (model.pending[i].group == 3 && model.pending[i].epoch == epoch)
        last = model.time_of(3, epoch, model.pending[i].cycle, model.pending[i].fine);
    read_anchor(3, ANCHOR_RANGE, 0, 1, last + 1);
    checkpoint("restart with edges waiting in the top", NO_DROPS, 80.0, 1);
    check(REG_RESTART_COUNT);

    // Starts whose runs of one and of two capture cycles end before the capture reset
    // releases, so that they write no marker. Each pushes its proposal, which ANCHOR[1]
    // shows, and the next start replaces it in the queue. That start's run is timed from
    // its own proposal and the floor of the run with edges before the short one.
    for (int length = 1; length <= 2; length++) begin
      time_ps_t short_proposal;
      int short_epoch;
      c = next_cycle(1, 4);
      void'(put_burst(1, 0, c, 6));
      void'(put_burst(1, 1, c + 1, 6));
      stop_clock_after(1, c + 10);
      wait_stopped(1);
      wait_ns(32.0 * core_period_ns + 0.01);
      start_clock(1);
      stop_clock_after(1, run_first_cycle[1] + length - 1);
      wait_stopped(1);
      short_epoch = model.current_epoch(1);
      read_anchor(1);
      short_proposal = model.epochs[1][short_epoch].proposal;
      wait_ns(32.0 * core_period_ns + 0.01);
      start_clock(1);
      void'(put_burst(1, 0, first_allowed[1], 4));
      void'(put_burst(1, 1, first_allowed[1] + 2, 4));
      read_anchor(1);
      if (bench_fault("short_start")) begin
        model.set_proposal(1, model.current_epoch(1), short_proposal);
        model.epochs[1][model.current_epoch(1)].anchor_known = 0;
      end
      checkpoint($sformatf("restart after a run of %0d capture cycles without a marker", length), NO_DROPS);
      $display("group 1: proposal %0d of the start without a marker, %0d of the restart, anchor in use %0d", short_proposal,
               model.epochs[1][short_epoch + 1].proposal, model.epochs[1][short_epoch + 1].anchor);
    end
    check(REG_RESTART_COUNT);

    four_cycle_runs();
    gated_starts_against_stream();
    restart_keeping_bound();
    restart_bound_near_watermark();
  endtask

  // Waits until chip time lies the given ps into a span of 2^24 ps in which its bit 24 is 0.
  task automatic wait_chip_time_span(longint into);
    longint phase;
    phase = longint'(chip_time_low(core_cycle)) % (64'd1 << 25);
    if (phase > into)
      phase -= longint'(64'd1 << 25);
    wait_ns(real'(into - phase) / 1000.0);
  endtask

  // Released edges at a read of EDGE_COUNT: every edge launched more than lag ns before it,
  // at most those launched before it.
  task automatic check_streaming(bit [31:0] count, realtime at, real lag);
    int unsigned low;
    int unsigned high;
    low = model.edge_count + model.launched_before(at - lag);
    high = model.edge_count + model.launched_before(at + 100.0);
    if (count < low || count > high)
      fail($sformatf("EDGE_COUNT is %0d at %0.1f ns, expected %0d to %0d while the other groups stream", count, at, low, high));
  endtask

  // Two restarts of group 0 within about 120 core cycles, while the markers of the first
  // still wait behind a backlog of all eight pins. Each run must be timed with its own
  // proposal from the group's anchor queue. Pins 0 and 1 are their own references, with
  // hold windows on rising edges that every one of them violates, so their records show
  // the order and times of their edges across both restarts.
  task automatic test_queued();
    longint base[4];
    longint c;
    int first;
    bit [31:0] data;
    bit error;

    bring_up(4'hF, 0, 0, 1, 0);
    for (int pin = 0; pin < 2; pin++) begin
      spi_write(ref_address(pin), pin);
      configure_window(pin, 0, 1, 1, 2'b01, 2'b11, 24'hFF_FFFF);
    end
    for (int g = 0; g < 4; g++)
      base[g] = next_cycle(g, 6);
    for (int g = 0; g < 4; g++)
      for (int pin = 0; pin < 2; pin++)
        void'(put_burst(g, pin, base[g], 256));
    stop_clock_after(0, base[0] + 259);
    wait_stopped(0);
    wait_ns(32.0 * core_period_ns + 0.01);

    // A run of 20 capture cycles with an edge in cycle 15. ANCHOR[0] shows the newest
    // proposal, so this start's is read in the run, before the next start pushes its own.
    start_reading_proposal(0);
    first = model.current_epoch(0);
    c = run_first_cycle[0];
    put_edge(0, 0, c + 14, 1, random_range(0, 63));
    stop_clock_after(0, c + 19);
    wait_stopped(0);
    wait_ns(32.0 * core_period_ns + 0.01);

    // the second restart, with edges from cycle 6
    start_clock(0);
    if (bench_fault("overtake"))
      model.overtake(0, first);
    $display("group 0 restarted %0d core cycles after the first restart", model.epochs[0][first + 1].start_cycle - model.epochs[0][first].start_cycle);
    put_edge(0, 0, run_first_cycle[0] + 5, 1, random_range(0, 63));
    void'(put_burst(0, 1, run_first_cycle[0] + 5, 4));
    spi_read(group_address(0, GREG_EDGE_COUNT0), data, error);
    $display("pin 0 had normalized %0d of its 256 burst edges %0.1f ns after the second restart", data, spi_read_time - run_start_time[0]);
    if (data >= 256)
      stimulus_error("the markers of the first restart were no longer queued at the second");
    model.held_at_next_start(0, first);
    read_anchor(0);
    checkpoint("second restart behind a backlog", NO_DROPS, 80.0, 1);
    $display("group 0: proposals %0d and %0d, anchors in use %0d and %0d", model.epochs[0][first].proposal,
             model.epochs[0][first + 1].proposal, model.epochs[0][first].anchor, model.epochs[0][first + 1].anchor);
    check_ring(0, 3);
    check_ring(1, 2);
    check_group_counters(0);
    check(REG_RESTART_COUNT);
    check_status();

    // Restarts with pin 0's last edge held in its normalizer. Group 0 runs 4 us ahead of the
    // others, so its edges wait in merge4. Pin 1's ten edges take the group's eight credits
    // and fill its queue, then pin 0's last three fill pin 0's queue, and the third stops
    // one stage behind the second. Both markers then wait, and the anchor must still take
    // the held edge. Which stage it stops in depends on the phase of the capture clock
    // against the core clock, so the four tries step through that phase.
    stop_clock(0);
    wait_stopped(0);
    spi_write(offset_address(0), 32'sd4_000_000);
    start_clock(0);
    read_anchor(0);
    spi_write(offset_address(0), 0);
    set_ctrl(4'hF, 1, 0, 0);
    for (int i = 0; i < 4; i++) begin
      longint last;
      last = close_pair(0, next_cycle(0, 4) + 15) - i;
      for (longint k = last - 12; k < last - 2; k++)
        put_toggle(0, 1, k, random_range(0, 63));
      for (longint k = last - 2; k <= last; k++)
        put_toggle(0, 0, k, random_range(0, 63));
      stop_clock_after(0, last + 4);
      wait_stopped(0);
      wait_ns(32.0 * core_period_ns + 0.01);
      start_clock(0);
      read_anchor(0);
    end
    checkpoint("restarts with pin 0's last edge held", NO_DROPS, 80.0);

    // The pins' roles swapped, in group 3. Pin 1's edges, two capture cycles apart, take
    // the credits and fill its queue, and its last ones stay in the FIFO behind stages
    // that hold nothing. Pin 0 reaches its marker at once, but the anchor must wait for
    // pin 1's last edge.
    stop_clock(3);
    wait_stopped(3);
    spi_write(offset_address(3), 32'sd4_000_000);
    start_clock(3);
    read_anchor(3);
    spi_write(offset_address(3), 0);
    c = next_cycle(3, 4);
    for (int k = 0; k < 14; k++)
      put_toggle(3, 1, c + 2 * k, random_range(0, 63));
    stop_clock_after(3, c + 30);
    wait_stopped(3);
    wait_ns(32.0 * core_period_ns + 0.01);
    start_clock(3);
    read_anchor(3);
    checkpoint("restart with pin 1's last edges in its FIFO", NO_DROPS, 80.0);

    edges_like_a_marker(3);
    queue_overrun(0);
    queue_overrun(2);
    restart_with_full_fifo();
    enables_after_left_over_markers();
  endtask

  // First capture cycle of group g from first on whose rising edge comes exactly two core
  // clock rises after the one before it, with both edges clear of a core edge. The phase
  // of such a pair moves by about 0.1% of a core cycle per capture cycle, so one that is
  // too close to a core edge can take 200 cycles to leave it.
  function automatic longint close_pair(int g, longint first);
    for (longint x = first; x < first + 256; x++) begin
      real previous;
      real current;
      previous = (rise_time_of(g, x - 1) - core_period_ns / 2.0) / core_period_ns;
      current = (rise_time_of(g, x) - core_period_ns / 2.0) / core_period_ns;
      if ($floor(current) - $floor(previous) == 2 && current - $floor(current) > 0.05 && previous - $floor(previous) > 0.05)
        return x;
    end
    stimulus_error($sformatf("no pair of group %0d rising edges two core cycles apart after cycle %0d", g, first));
    return first;
  endfunction

  // the same edges on pins of several groups across restarts

  typedef struct {
    longint cycle[4];
    realtime at;
  } shared_edge_t;

  task automatic test_align();
    shared_edge_t shared[$];
    int worst;
    real rate_error;

    apply_reset(random_range(8, 16));
    program_periods();
    set_ctrl(4'hF, 1, 0, 0);
    start_groups(4'hF);
    for (int g = 0; g < 4; g++)
      read_anchor(g, ANCHOR_CHIP);

    for (int i = 0; i < 8; i++) begin
      int h;
      h = 1 + i % 3;
      if (i > 0) begin
        stop_clock(h);
        if (i == 4)
          stop_clock(0);
        wait_stopped(h);
        if (i == 4)
          wait_stopped(0);
        wait_ns(random_real(300.0, 900.0));
        start_clock(h);
        if (i == 4) begin
          wait_ns(random_real(0.0, 20.0));
          start_clock(0);
          read_anchor(0, ANCHOR_CHIP);
        end
        read_anchor(h, ANCHOR_CHIP);
      end
      for (int k = 0; k < 3; k++) begin
        shared_edge_t s;
        bit fits;
        bit polarity;
        int fine[4];
        fits = 0;
        while (!fits) begin
          fits = 1;
          s.at = $realtime + 400.0 + random_real(0.0, 20.0);
          for (int g = 0; g < 4; g++) begin
            real into_cycle;
            s.cycle[g] = run_first_cycle[g] + longint'($floor((s.at - run_start_time[g]) / (2.0 * cap_half_ns[g])));
            into_cycle = s.at - rise_time_of(g, s.cycle[g]);
            fine[g] = int'($floor(into_cycle / 0.3125));
            if (fine[g] > 63 || fine[g] < 0 || s.cycle[g] < first_allowed[g] || plan[2 * g].exists(s.cycle[g]))
              fits = 0;
          end
        end
        polarity = random32() % 2;
        for (int g = 0; g < 4; g++)
          put_edge(g, 0, s.cycle[g], polarity, fine[g]);
        shared.push_back(s);
        wait_ns(random_real(60.0, 120.0));
      end
    end
    checkpoint("shared edges", NO_DROPS);
    for (int g = 0; g < 4; g++)
      foreach (model.epochs[g][e])
        $display("group %0d start %0d: anchor %0d ps, k0 edge at %0.3f ns after reset, anchor minus that %0d ps", g, e,
                 model.epochs[g][e].anchor, model.epochs[g][e].start_time + 4.0 * cap_half_ns[g] - reset_release_time,
                 longint'(model.epochs[g][e].anchor) - longint'((model.epochs[g][e].start_time + 4.0 * cap_half_ns[g] - reset_release_time) * 1000.0));

    // Chip time counts CHIP_STEP, 137.5 MHz, per cycle of the bench's core clock, which runs
    // at the period it is given, so each anchor carries chip time's rate error since reset.
    // That part is taken out of each gap.
    rate_error = real'(model.chip_step) / 65536.0 / (1000.0 * core_period_ns) - 1.0;
    worst = 0;
    foreach (shared[i]) begin
      time_ps_t at[4];
      real start[4];
      for (int g = 0; g < 4; g++)
        foreach (model.released[j])
          if (model.released[j].chip_pin == 2 * g && model.released[j].cycle == shared[i].cycle[g]) begin
            at[g] = model.released[j].at;
            start[g] = model.epochs[g][model.released[j].epoch].start_time;
          end
      for (int g = 1; g < 4; g++) begin
        int gap;
        gap = int'($signed(at[g] - at[0])) - int'($rtoi(rate_error * 1000.0 * (start[g] - start[0])));
        if (gap < 0)
          gap = -gap;
        if (gap > worst)
          worst = gap;
      end
    end
    $display("alignment between groups after starts: largest gap %0d ps", worst);
    if (real'(worst) > 1000.0 * core_period_ns + 2.0 * 312.5 + 2.0)
      fail($sformatf("the same edge is timed %0d ps apart on two groups, more than one core cycle", worst));

    drift_and_trim(2);
    first_starts_after_reset();
  endtask

  // Drift and trim at a scale that a short run shows: one capture clock 0.5% slower than
  // its PERIOD register, fifty times the stated accuracy, and snapshots 40, 140 and 300 us
  // after its start in place of 1, 10 and 100 ms. At each, software's own figures give the
  // true period and the lag, and the first two trim PERIOD so that the lag returns toward
  // zero over the next interval. The bench's own lag is the group's time at the
  // snapshot's core_clk edge against chip time there.
  localparam real DRIFT = 0.005;
  localparam real LAG_BUDGET_NS = 1000.0;
  localparam real COUNT_LATENCY = 2.5;

  function automatic void plan_drift_traffic(ref longint planned_until[4], input realtime end_time);
    for (int g = 0; g < 4; g++) begin
      longint last;
      last = cycle_at(g, end_time);
      if (last <= planned_until[g])
        continue;
      for (int pin = 0; pin < 2; pin++)
        void'(put_stream(g, pin, planned_until[g], int'(last - planned_until[g]), 1, 5));
      planned_until[g] = last;
    end
  endfunction

  // ANCHOR_FRACTION over every bit
  // Further writes keep the measured period with a fraction of 1/256 ps, so each switch
  // adds its count distance from the one before to the anchor's fraction. We time each
  // write so that its switch lands on a fraction of 255, which sets every bit for the
  // reads after the switch and for the group reset that follows. The switch comes 1 or 2
  // capture cycles after the write's cycle, mostly 2, so we aim with 2 and a switch one
  // cycle early leaves 254, which the next write makes up.
  localparam int FRACTION_WRITES = 12;
  localparam longint FRACTION_DELAY = 2;
  localparam real WRITE_ISSUE_NS = 50.0 + 55.0 * 2.0 * SPI_HALF_NS;

  function automatic bit [7:0] fraction_in_use(int g);
    time_ps_t at;
    bit [7:0] fraction;
    longint count;
    bit count_known;
    void'(model.group_base(g, at, fraction, count, count_known));
    return fraction;
  endfunction

  task automatic sweep_anchor_fraction(int g, real measured_period);
    bit [23:0] period;
    int epoch;
    epoch = model.current_epoch(g);
    period = {16'($rtoi(measured_period + 0.5)), 8'd1};
    for (int write = 0; write < FRACTION_WRITES && (fraction_ones[g] != 8'hFF || fraction_in_use(g) != 8'hFF); write++) begin
      realtime issue;
      issue = $realtime + WRITE_ISSUE_NS;

      // switch cycle for a fraction of 255, at least one write and its reads ahead
      if (write > 0) begin
        rebase_t base;
        longint earliest;
        longint switch_cycle;
        base = model.current_base(model.epochs[g][epoch]);
        earliest = cycle_at(g, $realtime + WRITE_ISSUE_NS + 100.0) + FRACTION_DELAY;
        switch_cycle = base.start + longint'(8'(8'hFF - fraction_in_use(g)));
        while (switch_cycle < earliest)
          switch_cycle += 256;
        // bit 55 in the middle of the write's capture cycle
        issue = rise_time_of(g, switch_cycle - FRACTION_DELAY) + cap_half_ns[g];
        $display("group %0d aims at ANCHOR_FRACTION 255 from %0d with a switch in capture cycle %0d", g, fraction_in_use(g), switch_cycle);
        wait_ns(issue - WRITE_ISSUE_NS - $realtime);
      end

      for (longint k = cycle_at(g, issue - 300.0); k <= cycle_at(g, issue + 500.0); k++)
        for (int pin = 0; pin < 2; pin++)
          if (!plan[2 * g + pin].exists(k))
            put_toggle(g, pin, k, random_range(0, 63));
      spi_write(group_address(g, GREG_PERIOD), {8'(random32()), period});
      finish_rebase(g);
    end
    $display("group %0d ANCHOR_FRACTION read with bits %08b set, %0d in use", g, fraction_ones[g], fraction_in_use(g));
  endtask

  // Group registers keep their values through a group reset, while the cleared pins no
  // longer show their base settled, so the time base in use reads the same until the next
  // marker. The group is then started again.
  task automatic base_kept_in_group_reset(int g);
    int registers[5] = '{GREG_ANCHOR_LO, GREG_ANCHOR_HI, GREG_ANCHOR_FRACTION, GREG_BASE_COUNT_LO, GREG_BASE_COUNT_HI};
    bit [31:0] expected[5];
    time_ps_t at;
    bit [7:0] fraction;
    longint count;
    bit count_known;
    bit [31:0] value;
    bit error;

    void'(model.group_base(g, at, fraction, count, count_known));
    expected = '{at[31:0], {24'd0, at[39:32]}, {24'd0, fraction}, count[31:0], {16'd0, count[47:32]}};
    stop_clock(g);
    wait_stopped(g);
    spi_write(REG_CTRL, model.ctrl & ~(32'd1 << g));
    wait_ns(3000.0);
    foreach (registers[i]) begin
      spi_read(group_address(g, registers[i]), value, error);
      if (error || value != expected[i])
        fail($sformatf("group %0d register %03h reads %08h in group reset, %08h before it", g, registers[i], value, expected[i]));
    end

    spi_write(REG_CTRL, model.ctrl | (32'd1 << g));
    start_clock(g);
    read_anchor(g);
    put_toggle(g, 0, next_cycle(g, 2), random_range(0, 63));
    put_toggle(g, 1, next_cycle(g, 3), random_range(0, 63));
    checkpoint($sformatf("group %0d started after a group reset", g), NO_DROPS);
  endtask

  task automatic drift_and_trim(int g);
    real schedule_us[4] = '{0.0, 40.0, 140.0, 300.0};
    longint planned_until[4];
    realtime started;
    int epoch;
    bit [23:0] period;
    real true_period;
    real previous_time;
    real previous_count;
    real drift_ppm;
    real worst_lag_ns;
    real true_lag_ns;
    real last_period;

    stop_clock(g);
    wait_stopped(g);
    wait_ns(1500.0);
    period = model.period[g];
    cap_half_ns[g] = $floor(real'(period) / 256.0 * (1.0 + DRIFT) / 2.0 + 0.5) / 1000.0;
    true_period = 2.0 * cap_half_ns[g] * real'(model.chip_step) / 65536.0 / core_period_ns;
    start_clock(g);
    started = $realtime;
    epoch = model.current_epoch(g);
    for (int h = 0; h < 4; h++)
      planned_until[h] = next_cycle(h, 8);
    plan_drift_traffic(planned_until, started + 60_000.0);
    read_anchor(g, ANCHOR_CHIP);
    read_base(g);
    $display("group %0d runs %0.3f ns per capture cycle, %0.1f ps of chip time, against PERIOD %0.3f ps", g, 2.0 * cap_half_ns[g],
             true_period, real'(period) / 256.0);

    // The start is the first reference: time A at count k0.
    previous_time = real'(model.epochs[g][epoch].anchor);
    previous_count = real'(model.epochs[g][epoch].count_k0);
    worst_lag_ns = 0.0;
    drift_ppm = 0.0;
    for (int step = 1; step < 4; step++) begin
      time_ps_t base_time;
      bit [7:0] fraction;
      longint base_count;
      bit count_known;
      real count;
      real group_time;
      real lag;
      real measured_period;
      longint cycle;
      real into_cycle;

      plan_drift_traffic(planned_until, started + 1000.0 * (step < 3 ? schedule_us[step + 1] : schedule_us[step]) + 60_000.0);
      wait_ns(started + 1000.0 * schedule_us[step] - $realtime);
      take_snapshot(4'b0001 << g);

      // software's figures, from SNAP_TIME, SNAP_COUNT and the time base in use
      void'(model.group_base(g, base_time, fraction, base_count, count_known));
      count = real'(snapshot_count[g]) + COUNT_LATENCY;
      group_time = real'(base_time) + real'(fraction) / 256.0 + (count - real'(base_count)) * real'(model.period[g]) / 256.0;
      lag = group_time - real'(snapshot_time);
      measured_period = (real'(snapshot_time) - previous_time) / (count - previous_count);
      if (step == 1)
        drift_ppm = (measured_period / (real'(period) / 256.0) - 1.0) * 1.0e6;
      if (lag < 0.0 ? -lag / 1000.0 > worst_lag_ns : lag / 1000.0 > worst_lag_ns)
        worst_lag_ns = lag < 0.0 ? -lag / 1000.0 : lag / 1000.0;

      // the bench's lag at the same core_clk edge
      cycle = cycle_at(g, snapshot_at);
      into_cycle = (snapshot_at - (run_start_time[g] + real'(cycle - run_first_cycle[g]) * 2.0 * cap_half_ns[g])) / (2.0 * cap_half_ns[g]);
      true_lag_ns = (real'(model.time_of(g, epoch, cycle, 0)) + into_cycle * real'(model.period[g]) / 256.0 - real'(snapshot_time)) / 1000.0;
      $display("snapshot %0d of group %0d: chip time %0d, count %0d (%0.2f cycles behind), period %0.2f ps measured against %0.2f true, lag %0.1f ns measured, %0.1f ns true",
               step, g, snapshot_time, snapshot_count[g], (snapshot_at - rise_time_of(g, snapshot_cycle[g])) / (2.0 * cap_half_ns[g]),
               measured_period, true_period, lag / 1000.0, true_lag_ns);
      if (true_lag_ns > LAG_BUDGET_NS || true_lag_ns < -LAG_BUDGET_NS)
        fail($sformatf("group %0d lags chip time by %0.1f ns at snapshot %0d, beyond the budget of %0.0f ns", g, -true_lag_ns, step, LAG_BUDGET_NS));
      if (lag / 1000.0 - true_lag_ns > 40.0 || lag / 1000.0 - true_lag_ns < -40.0)
        fail($sformatf("group %0d lag from its registers is %0.1f ns, the bench's own %0.1f ns", g, lag / 1000.0, true_lag_ns));
      if (measured_period > true_period * (1.0 + 3.0 / (count - previous_count)) || measured_period < true_period * (1.0 - 3.0 / (count - previous_count)))
        fail($sformatf("group %0d period measured as %0.3f ps over %0.0f cycles, the true one is %0.3f ps", g, measured_period,
                       count - previous_count, true_period));

      // The reads since the snapshot take a sixth of an interval here, so the lag and the
      // counts of the next interval are taken from the write on. At millisecond intervals
      // the difference vanishes. A dense stretch of edges on both pins surrounds the count
      // at which the pins switch.
      if (step < 3 && !bench_fault("no_trim")) begin
        real next_counts;
        real lag_at_write;
        bit [23:0] trimmed;
        realtime issue;
        issue = $realtime + 50.0 + 55.0 * 2.0 * SPI_HALF_NS;
        lag_at_write = lag + 1000.0 * (issue - snapshot_at) * (real'(model.period[g]) / 256.0 - measured_period) / measured_period;
        next_counts = 1000.0 * (started + 1000.0 * schedule_us[step + 1] - issue) / measured_period;
        trimmed = 24'($rtoi(256.0 * (measured_period - lag_at_write / next_counts) + 0.5));
        for (longint k = cycle_at(g, issue - 300.0); k <= cycle_at(g, issue + 500.0); k++)
          for (int pin = 0; pin < 2; pin++)
            if (!plan[2 * g + pin].exists(k))
              put_toggle(g, pin, k, random_range(0, 63));
        spi_write(group_address(g, GREG_PERIOD), {8'(random32()), trimmed});
        finish_rebase(g);
        $display("group %0d PERIOD trimmed to %0.3f ps", g, real'(trimmed) / 256.0);
      end
      previous_time = real'(snapshot_time);
      previous_count = count;
      last_period = measured_period;
    end
    if (!bench_fault("no_fraction_sweep"))
      sweep_anchor_fraction(g, last_period);
    if (fraction_ones[g] != 8'hFF)
      fail($sformatf("ANCHOR_FRACTION of group %0d was never read with bits %08b set", g, ~fraction_ones[g]));
    if (fraction_in_use(g) != 8'hFF)
      fail($sformatf("ANCHOR_FRACTION of group %0d did not reach 255 in %0d PERIOD writes", g, FRACTION_WRITES));
    checkpoint("PERIOD trimmed while the group runs", NO_DROPS, 80.0, 1);
    check_group_counters(g);
    base_kept_in_group_reset(g);
    $display("FIGURE drift_ppm %0.0f", drift_ppm);
    $display("FIGURE lag_ns %0.1f", worst_lag_ns);
  endtask
