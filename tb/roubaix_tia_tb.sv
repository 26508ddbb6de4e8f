`timescale 1ns/1ps

// Verdicts and random numbers of the testbench. They are classes so that Verilator
// keeps them out of line; module tasks are inlined at every call.
package tia_bench;

  class verdict;
    int errors;
    int limit;
    string test;

    function new(int limit);
      this.errors = 0;
      this.limit = limit;
      this.test = "";
    endfunction

    // Front-end rules that a planned edge must keep: a bench fault, still a failure.
    function void check_edge(int p, longint cycle, longint allowed, longint current, longint stop_at, bit enabled, bit taken);
      if (cycle < allowed || cycle <= current)
        fail($sformatf("stimulus: edge of pin %0d planned in cycle %0d, its group accepts from %0d and is at %0d", p, cycle, allowed, current));
      if (stop_at >= 0 && cycle > stop_at - 4)
        fail($sformatf("stimulus: edge of pin %0d planned in cycle %0d, within four cycles of the stop", p, cycle));
      if (!enabled)
        fail($sformatf("stimulus: edge of pin %0d planned while its group is disabled", p));
      if (taken)
        fail($sformatf("stimulus: two edges of pin %0d planned in cycle %0d", p, cycle));
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR at %0.1f ns in %s: %s", $realtime, test, message);
      if (errors >= limit) begin
        $display("BENCH FAIL %0d errors in %s", errors, test);
        $finish;
      end
    endfunction
  endclass

  class random_source;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return next() % 100 < percent;
    endfunction

    function real between(real low, real high);
      return low + (high - low) * real'(next() % 10000) / 10000.0;
    endfunction
  endclass

endpackage

// Self-checking top-level testbench of roubaix-tia
module roubaix_tia_tb;
  import tia_bench::*;
  import tia_model::*;

  localparam real SPI_HALF_NS = 50.0;
  localparam real SPI_GAP_NS = 100.0;
  localparam int MAX_ERRORS = 10;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // drop rules of a checkpoint
  localparam int NO_DROPS = 0;
  localparam int BANK_DROPS = 1;
  localparam int QUEUE_DROPS = 2;
  localparam int LOSS_ALLOWED = 3;

  // anchor expectations
  localparam int ANCHOR_RANGE = 0;
  localparam int ANCHOR_EXACT = 1;
  localparam int ANCHOR_CHIP = 2;

  // pins of the chip
  logic core_clk;
  logic rst_n;
  logic [3:0] cap_clk;
  logic [7:0] cap_data [4];
  wire res_clk;
  wire [7:0] res_data;
  wire res_valid;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  wire spi_miso;
  logic test_mode;
  logic scan_en;
  logic [4:0] scan_in;
  wire [4:0] scan_out;

  roubaix_tia dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .cap_clk0(cap_clk[0]),
    .cap_clk1(cap_clk[1]),
    .cap_clk2(cap_clk[2]),
    .cap_clk3(cap_clk[3]),
    .cap_data0(cap_data[0]),
    .cap_data1(cap_data[1]),
    .cap_data2(cap_data[2]),
    .cap_data3(cap_data[3]),
    .res_clk(res_clk),
    .res_data(res_data),
    .res_valid(res_valid),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  chip_model model;
  verdict bench_verdict;
  random_source rng;
  int resets_seen;
  string test_name;
  int seed;
  real core_period_ns;
  bit judging;

  function automatic int unsigned random32();
    return rng.next();
  endfunction

  function automatic int random_range(int low, int high);
    return rng.range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return rng.chance(percent);
  endfunction

  function automatic real random_real(real low, real high);
    return rng.between(low, high);
  endfunction

  function automatic void fail(string message);
    bench_verdict.fail(message);
  endfunction

  function automatic void stimulus_error(string message);
    fail({"stimulus broke a front-end rule: ", message});
  endfunction

  // A deliberately wrong expectation or stimulus, chosen by +bench_fault=NAME, that shows a
  // check failing.
  string bench_fault_name;

  function automatic bit bench_fault(string name);
    return bench_fault_name == name;
  endfunction

  // core clock, free-running cycle count and the cycle in which the chip reset ended
  longint core_cycle;
  longint release_cycle;
  realtime reset_release_time;

  initial begin
    core_clk = 0;
    wait (core_period_ns > 0.0);
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // Chip time and SNAP_CYCLES start at the fourth core_clk edge after rst_n rises.
  realtime origin_time;

  always @(posedge core_clk)
    if (core_cycle + 1 == release_cycle + 4)
      origin_time = $realtime;

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ns(real ns);
    if (ns > 0.0)
      #(ns);
  endtask

  // Chip time bounds, from CHIP_STEP writes with the cycles they may take effect in. Steps
  // are in 1/65536 ps, and chip time is the integer part of their sum.
  typedef struct {
    longint first;
    longint last;
    bit [31:0] step;
  } step_change_t;
  step_change_t step_changes[$];

  function automatic longint unsigned chip_time_at(longint cycle, bit upper);
    longint unsigned total;
    total = 0;
    foreach (step_changes[i]) begin
      longint change;
      longint span;
      longint signed_step;
      signed_step = i == 0 ? longint'(step_changes[i].step) : longint'(step_changes[i].step) - longint'(step_changes[i - 1].step);
      if (signed_step >= 0)
        change = upper ? step_changes[i].first : step_changes[i].last;
      else
        change = upper ? step_changes[i].last : step_changes[i].first;
      span = cycle - change;
      if (span > 0)
        total += longint'(signed_step * span);
    end
    return total >> 16;
  endfunction

  function automatic time_ps_t chip_time_low(longint cycle);
    return time_ps_t'(chip_time_at(cycle, 0));
  endfunction

  function automatic time_ps_t chip_time_high(longint cycle);
    return time_ps_t'(chip_time_at(cycle, 1));
  endfunction

  // capture clocks and front ends
  real cap_half_ns[4];
  bit cap_request[4];
  bit cap_running[4];
  longint cap_cycle[4];
  longint cap_stop_at[4];
  longint first_allowed[4];
  realtime cap_stopped_time[4];
  realtime cap_rise_time[4];
  realtime run_start_time[4];
  longint run_first_cycle[4];
  int run_epoch[4];
  bit [7:0] plan[8][longint];
  bit pin_level[8];
  bit random_data_when_idle;

  function automatic bit [7:0] idle_word();
    bit [7:0] w;
    w = 8'(random32());
    w[7] = 0;
    return w;
  endfunction

  function automatic void launch_word(int g, int pin, longint cycle);
    int p;
    p = 2 * g + pin;
    if (plan[p].exists(cycle)) begin
      bit [7:0] w;
      w = plan[p][cycle];
      plan[p].delete(cycle);
      cap_data[g] = w;

      // A disable can leave planned edges behind, which the front end still sends and the
      // capture side, held in reset, never writes.
      if (judging && model.enabled[g])
        model.add_edge(g, pin, cycle, w[6], w[5:0], $realtime, cap_rise_time[g]);
    end else begin
      cap_data[g] = random_data_when_idle ? idle_word() : 8'h00;
    end
  endfunction

  function automatic void on_clock_start(int g);
    if (cap_stopped_time[g] > 0.0 && $realtime - cap_stopped_time[g] < 32.0 * core_period_ns - 0.001)
      stimulus_error($sformatf("group %0d stopped for only %0.3f ns", g, $realtime - cap_stopped_time[g]));
    cap_running[g] = 1;
    model.clock_running[g] = 1;
    run_start_time[g] = $realtime;
    run_first_cycle[g] = cap_cycle[g] + 1;
    run_epoch[g] = -1;
    if (judging && model.enabled[g]) begin
      run_epoch[g] = model.start_epoch(g, cap_cycle[g] + 3, 1, core_cycle, cap_cycle[g], $realtime);
      first_allowed[g] = cap_cycle[g] + 5;
    end else begin
      first_allowed[g] = NEVER;
    end
  endfunction

  // The capture side leaves reset at the third capture edge of a run, and the marker follows.
  // A run of one or two capture cycles writes none. Whether a run of three to six cycles
  // without edges writes one is left open, so the bench makes none, except in a case that
  // sets marker_open. Such a case reads the run's proposal and starts the group again late
  // enough that the next run's anchor is its own proposal either way, and the model keeps
  // the run's marker, whose anchor is also the one ANCHOR shows if none was written.
  bit marker_open[4];

  function automatic void on_clock_stop(int g);
    longint length;
    length = cap_cycle[g] - run_first_cycle[g] + 1;
    if (judging && run_epoch[g] >= 0 && run_epoch[g] == model.current_epoch(g)) begin
      if (length <= 2)
        model.no_marker(g, run_epoch[g]);
      else if (length < 7 && !marker_open[g])
        stimulus_error($sformatf("group %0d ran %0d capture cycles, which may or may not write a marker", g, length));
    end
    cap_running[g] = 0;
    model.clock_running[g] = 0;
    cap_stopped_time[g] = $realtime;
    cap_stop_at[g] = -1;
    first_allowed[g] = NEVER;
    for (int pin = 0; pin < 2; pin++)
      if (plan[2 * g + pin].num() != 0)
        stimulus_error($sformatf("group %0d stopped with %0d edges still planned on pin %0d", g, plan[2 * g + pin].num(), pin));
  endfunction

  // The data change on the first core clock edge 1.0 to 4.5 ns after the capture edge, when
  // there is one, so that they share its time step. That saves about a fifth of the run time.
  function automatic real launch_delay();
    real half;
    real next_edge;
    half = core_period_ns / 2.0;
    next_edge = $ceil(($realtime + 1.0) / half - 0.0001) * half;
    if (next_edge - $realtime <= 4.5)
      return next_edge - $realtime;
    return random_real(1.0, 4.5);
  endfunction

  for (genvar g = 0; g < 4; g++) begin : capture
    initial begin
      real delay;
      cap_clk[g] = 0;
      cap_data[g] = 0;
      // Two capture edges inside the power-up reset. An asynchronous clear that
      // is low from time 0 never falls in simulation, so with the capture clock
      // stopped the partition's capture side (simulated as RTL at the top)
      // would keep its power-up FIFO pointers.
      #(4.0 + 2.0 * g);
      repeat (2) begin
        cap_clk[g] = 1;
        #(cap_half_ns[g] / 2.0);
        cap_clk[g] = 0;
        #(cap_half_ns[g] / 2.0);
      end
      forever begin
        wait (cap_request[g] == 1);
        if (!cap_running[g])
          on_clock_start(g);
        cap_clk[g] = 1;
        cap_cycle[g]++;
        cap_rise_time[g] = $realtime;
        delay = launch_delay();
        #(delay);
        launch_word(g, 0, cap_cycle[g]);
        #(cap_half_ns[g] - delay);
        cap_clk[g] = 0;
        delay = launch_delay();
        #(delay);
        launch_word(g, 1, cap_cycle[g]);
        #(cap_half_ns[g] - delay);
        if (cap_cycle[g] == cap_stop_at[g]) begin
          cap_request[g] = 0;
          on_clock_stop(g);
        end
      end
    end
  end

  task automatic start_clock(int g);
    if (cap_running[g] || cap_request[g])
      stimulus_error($sformatf("group %0d started twice", g));
    cap_request[g] = 1;
    #0.001;
  endtask

  // Stops the clock once the given cycle is complete. The front end sends nothing in the last four.
  task automatic stop_clock_after(int g, longint last);
    for (int pin = 0; pin < 2; pin++)
      foreach (plan[2 * g + pin][c])
        if (c > last - 4)
          stimulus_error($sformatf("group %0d stops after cycle %0d with an edge planned in cycle %0d", g, last, c));
    if (last < cap_cycle[g] || (last == cap_cycle[g] && $realtime - cap_rise_time[g] > cap_half_ns[g]))
      stimulus_error($sformatf("group %0d stop after cycle %0d is in the past", g, last));
    cap_stop_at[g] = last;
  endtask

  task automatic stop_clock(int g);
    longint last;
    last = cap_cycle[g] + 1;
    for (int pin = 0; pin < 2; pin++)
      foreach (plan[2 * g + pin][c])
        if (c + 4 > last)
          last = c + 4;
    stop_clock_after(g, last);
  endtask

  task automatic wait_stopped(int g);
    while (cap_running[g])
      @(posedge core_clk);
  endtask

  task automatic wait_cycle(int g, longint cycle);
    while (cap_cycle[g] < cycle)
      @(posedge core_clk);
  endtask

  function automatic void put_edge(int g, int pin, longint cycle, bit polarity, int fine);
    int p;
    p = 2 * g + pin;
    bench_verdict.check_edge(p, cycle, first_allowed[g], cap_cycle[g], cap_stop_at[g], model.enabled[g], plan[p].exists(cycle));
    plan[p][cycle] = {1'b1, polarity, 6'(fine)};
    pin_level[p] = polarity;
  endfunction

  // An edge of the opposite polarity to the pin's last one.
  function automatic void put_toggle(int g, int pin, longint cycle, int fine);
    put_edge(g, pin, cycle, !pin_level[2 * g + pin], fine);
  endfunction

  // Random edges on one pin, in each cycle with the given chance.
  function automatic int put_stream(int g, int pin, longint first, int cycles, int percent, int same_polarity_percent);
    int count;
    count = 0;
    for (longint c = first; c < first + cycles; c++) begin
      if (!chance(percent))
        continue;
      if (chance(same_polarity_percent))
        put_edge(g, pin, c, pin_level[2 * g + pin], random_range(0, 63));
      else
        put_toggle(g, pin, c, random_range(0, 63));
      count++;
    end
    return count;
  endfunction

  function automatic longint next_cycle(int g, int margin);
    longint c;
    c = cap_cycle[g] + margin;
    if (c < first_allowed[g])
      c = first_allowed[g];
    return c;
  endfunction

  function automatic bit planned(int g);
    return plan[2 * g].num() != 0 || plan[2 * g + 1].num() != 0;
  endfunction

  task automatic wait_planned_out();
    for (int g = 0; g < 4; g++)
      while (planned(g))
        @(posedge core_clk);
  endtask

  // SPI master, mode 0 at 10 MHz
  bit spi_busy;
  longint spi_read_cycle;
  realtime spi_read_time;
  longint spi_write_cycle;
  realtime spi_write_time;
  realtime spi_cs_rise_time;
  longint spi_write_cap_cycle[4];

  // One process drives every frame, so that the frame code exists once in the compiled bench.
  bit spi_request;
  bit spi_request_write;
  bit [12:0] spi_request_address;
  bit [31:0] spi_request_data;
  int spi_request_bits;
  bit [31:0] spi_answer_data;
  bit spi_answer_error;

  // The master sends random turnaround and status bits, or zeros where a case needs every bit
  // of the frame fixed.
  bit spi_zero_fill;

  initial begin : spi_master
    bit [63:0] mosi_bits;
    bit [63:0] miso_bits;
    bit early;
    int resets_before;
    spi_request = 0;
    forever begin
      wait (spi_request == 1);
      resets_before = rst_n ? resets_seen : -1;
      mosi_bits = {spi_request_write, 2'b00, spi_request_address, 8'(random32()), spi_request_data, 8'(random32())};
      if (spi_zero_fill) begin
        mosi_bits[47:40] = 0;
        mosi_bits[7:0] = 0;
      end
      miso_bits = '0;
      early = 0;
      spi_cs_n = 0;
      spi_mosi = mosi_bits[63];
      #(SPI_HALF_NS);
      for (int i = 0; i < spi_request_bits; i++) begin
        spi_sclk = 1;
        miso_bits[63 - i] = spi_miso;
        if (!rst_n)
          resets_before = -1;
        if (resets_seen == resets_before && i >= 16 && miso_bits[63 - i] !== early && (i < 24 || i > 55 || !spi_request_write))
          fail($sformatf("spi_miso bit %0d changed later than 40 ns after spi_sclk fell (address %03h)", i, spi_request_address));
        if (resets_seen == resets_before && i >= 16 && i < 24 && spi_miso !== 1'b0)
          fail($sformatf("spi_miso is not 0 in turnaround bit %0d of a frame to %03h", i, spi_request_address));
        if (i == 15) begin
          spi_read_cycle = core_cycle;
          spi_read_time = $realtime;
        end
        if (i == 55) begin
          spi_write_cycle = core_cycle;
          spi_write_time = $realtime;
          for (int g = 0; g < 4; g++)
            spi_write_cap_cycle[g] = cap_cycle[g];
        end
        #(SPI_HALF_NS);
        spi_sclk = 0;
        #5.0;
        if (i < 63)
          spi_mosi = mosi_bits[62 - i];
        #35.0;
        early = spi_miso;
        #(SPI_HALF_NS - 40.0);
      end
      spi_cs_n = 1;
      spi_cs_rise_time = $realtime;
      spi_mosi = random32() % 2;
      spi_answer_data = miso_bits[39:8];
      spi_answer_error = miso_bits[0];
      if (spi_request_bits == 64 && resets_seen == resets_before && miso_bits[7:1] != 7'b101_0000)
        fail($sformatf("SPI status of a frame to %03h is %02h, not 1010000e", spi_request_address, miso_bits[7:0]));
      #(SPI_GAP_NS);
      spi_request = 0;
    end
  end

  task automatic spi_frame(input bit write, input bit [12:0] address, input bit [31:0] data_out,
                           output bit [31:0] data_in, output bit error, input int bits = 64);
    while (spi_busy)
      @(posedge core_clk);
    spi_busy = 1;
    spi_request_write = write;
    spi_request_address = address;
    spi_request_data = data_out;
    spi_request_bits = bits;
    spi_request = 1;
    wait (spi_request == 0);
    data_in = spi_answer_data;
    error = spi_answer_error;
    spi_busy = 0;
  endtask

  function automatic string address_text(bit [12:0] address);
    if (address[12])
      return $sformatf("group %0d register %03h", address[11:10], address[9:0]);
    return $sformatf("top register %03h", address[9:0]);
  endfunction

  function automatic void note_write(bit [12:0] address, bit [31:0] data);
    bit [3:0] enable_before;
    if (!model.address_used(address))
      return;
    check_window_slot(address);
    if (address[12] && address[9:0] == GREG_BIN) begin
      int g;
      g = address[11:10];
      if (model.enabled[g] && !timing_write_allowed[g])
        stimulus_error($sformatf("BIN of group %0d written while it is enabled and not known to be stopped and drained", g));
    end
    if (address[12] && address[9:0] == GREG_PERIOD) begin
      int g;
      g = address[11:10];
      if (model.enabled[g] && !cap_running[g] && !timing_write_allowed[g])
        stimulus_error($sformatf("PERIOD of group %0d written while it is stopped and not known to be drained", g));
      if (model.enabled[g] && cap_running[g] && !model.rebase_state_known[g])
        stimulus_error($sformatf("PERIOD of group %0d written while the bench does not know whether a change is pending", g));
      if (model.enabled[g] && cap_running[g] && !model.period_write_refused(g))
        rebase_write_cycle[g] = spi_write_cap_cycle[g];
    end
    for (int g = 0; g < 4; g++)
      enable_before[g] = model.enabled[g];
    model.write_register(address, data);
    if (address == REG_CHIP_STEP)
      step_changes.push_back('{spi_write_cycle, spi_write_cycle + 16, data});
    if (address != REG_CTRL)
      return;
    for (int g = 0; g < 4; g++) begin
      bit now_enabled;
      now_enabled = data[g];
      model.enabled[g] = now_enabled;
      if (now_enabled && !enable_before[g] && planned(g))
        stimulus_error($sformatf("group %0d enabled with edges still planned from before its disable", g));
      if (now_enabled && !enable_before[g] && cap_running[g]) begin
        void'(model.start_epoch(g, spi_write_cap_cycle[g], 0, spi_write_cycle, spi_write_cap_cycle[g], spi_write_time));
        first_allowed[g] = spi_write_cap_cycle[g] + 16;
        if (first_allowed[g] <= cap_cycle[g])
          first_allowed[g] = cap_cycle[g] + 1;
      end
      if (!now_enabled && enable_before[g]) begin
        model.group_disabled(g);
        model.disable_cut(g, bench_fault("disable_window") ? spi_write_time - 50.0 : spi_write_time);
        first_allowed[g] = NEVER;
      end
    end
  endfunction

  // Windows from 2 on exist only up to the design's count, which the bench must know first.
  function automatic void check_window_slot(bit [12:0] address);
    int slot;
    slot = address[3:0];
    if (!address[12] && address[9:7] == 3'b010 && slot >= 5 && !model.windows_known)
      stimulus_error($sformatf("window register %03h used before the window count was read", address[9:0]));
  endfunction

  task automatic do_spi_write(bit [12:0] address, bit [31:0] data, input int bits = 64);
    bit [31:0] ignored;
    bit error;
    bit refused;
    spi_frame(1, address, data, ignored, error, bits);
    if (bits < 64)
      return;
    refused = !model.address_used(address);
    if (address[12] && address[9:0] == GREG_PERIOD && model.period_write_refused(address[11:10]) && !bench_fault("period_pending"))
      refused = 1;
    if (refused != error && (!is_read_only(address) || address[12]))
      fail($sformatf("write to %s: error status %0d, expected %0d", address_text(address), error, refused));
    note_write(address, data);
  endtask

  function automatic bit is_read_only(bit [12:0] address);
    int register;
    register = address[9:0];
    if (address[12])
      return (register >= GREG_OVERFLOW_COUNT && register <= GREG_BASE_COUNT_HI) || register >= GREG_RING;
    return register == REG_ID || register == REG_STATUS || (register >= REG_CHIP_TIME_LO && register <= REG_CHIP_TIME_HI)
        || (register >= REG_EDGE_COUNT && register <= REG_RESTART_COUNT) || (register >= REG_SNAP_EDGES && register <= REG_SNAP_TIME_HI)
        || (register >= 'h014 && register <= 'h01B);
  endfunction

  task automatic spi_read(input bit [12:0] address, output bit [31:0] data, output bit error);
    spi_frame(0, address, 0, data, error);
  endtask

  // Reads a register and judges it against the model.
  task automatic do_check_read(bit [12:0] address, bit quiet, output bit [31:0] data);
    bit error;
    expectation_t e;
    spi_read(address, data, error);
    check_window_slot(address);
    e = model.expect_read(address, quiet);
    if (e.check_error && error != e.error)
      fail($sformatf("read of %s: error status %0d, expected %0d", address_text(address), error, e.error));
    if (e.check && ((data ^ e.value) & e.mask) != 0)
      fail($sformatf("read of %s: %08h, expected %08h (mask %08h)", address_text(address), data, e.value, e.mask));
  endtask

  task automatic set_ctrl(bit [3:0] groups, bit trace, bit width_records, bit window_records);
    spi_write(REG_CTRL, {25'(random32()) << 7, window_records, width_records, trace, groups});
  endtask

  task automatic do_check_status();
    bit [31:0] data;
    bit error;
    expectation_t e;
    spi_read(REG_STATUS, data, error);
    e = model.expect_status();
    if (error)
      fail("read of STATUS gave the error status");
    if (((data ^ e.value) & e.mask) != 0)
      fail($sformatf("STATUS is %05h, expected %05h under mask %05h", data[19:0], e.value[19:0], e.mask[19:0]));
  endtask

  // result port receiver
  received_t phase_received[$];
  bit [63:0] result_shift;
  int result_bytes;
  int burst_number;
  bit in_burst;
  realtime last_res_rise;

  int res_rises;
  bit res_valid_before;

  always @(posedge res_clk) begin
    if (judging && rst_n)
      res_rises++;
    if (judging && res_rises >= 2 && rst_n) begin
      if ($realtime - last_res_rise > 2.0 * core_period_ns + 0.002 || $realtime - last_res_rise < 2.0 * core_period_ns - 0.002)
        fail($sformatf("res_clk period %0.3f ns, expected %0.3f", $realtime - last_res_rise, 2.0 * core_period_ns));
    end
    last_res_rise = $realtime;
    if (judging) begin
      if (res_valid === 1'b1) begin
        if (!in_burst) begin
          in_burst = 1;
          burst_number++;
        end
        result_shift = {result_shift[55:0], res_data};
        result_bytes++;
        if (result_bytes == 8) begin
          phase_received.push_back('{result_shift, burst_number, $realtime});
          result_bytes = 0;
        end
      end else begin
        if (res_valid !== 1'b0)
          fail("res_valid is unknown");
        if (result_bytes != 0)
          fail($sformatf("res_valid fell after %0d bytes of a record", result_bytes));
        result_bytes = 0;
        in_burst = 0;
      end
    end
  end

  // The data change half a core cycle after res_clk rises.
  always @(res_data or res_valid) begin
    if (judging && rst_n && res_rises >= 2 && (res_valid || res_valid_before)) begin
      realtime since;
      since = $realtime - last_res_rise;
      if (since < core_period_ns / 2.0 - 0.002 || since > core_period_ns / 2.0 + 0.002)
        fail($sformatf("res_data or res_valid changed %0.3f ns after res_clk rose, expected %0.3f", since, core_period_ns / 2.0));
    end
    res_valid_before = res_valid;
  end

  // spi_miso stays low while spi_cs_n is high, allowing the 40 ns that MISO has after a clock edge,
  // and a chip reset clears it at once. Both hold from the first reset on.
  always @(posedge core_clk) begin
    if (resets_seen > 0 && spi_cs_n && $realtime - spi_cs_rise_time > 40.0 && spi_miso !== 1'b0)
      fail("spi_miso is not low while spi_cs_n is high");
    if (resets_seen > 0 && !rst_n && spi_miso !== 1'b0)
      fail("spi_miso is not low during a chip reset");
  end

  task automatic wait_port_idle(int idle_cycles, real timeout_ns);
    int quiet;
    realtime start;
    quiet = 0;
    start = $realtime;
    while (quiet < idle_cycles) begin
      @(posedge core_clk);
      quiet = res_valid ? 0 : quiet + 1;
      if ($realtime - start > timeout_ns) begin
        fail("the result port did not go idle");
        return;
      end
    end
  endtask

  // chip reset

  localparam int BEFORE_RESET_IGNORED = 0;
  localparam int BEFORE_RESET_IN_ORDER = 1;
  localparam int BEFORE_RESET_ONE_TRACE = 2;

  // Records that left before a chip reset must still be in order, or be the one trace record planned.
  function automatic void judge_before_reset(int rule);
    comparison_t c;
    string missing;
    if (rule == BEFORE_RESET_IN_ORDER) begin
      missing = model.unresolved();
      if (missing != "") begin
        stimulus_error({"reset in traffic: ", missing});
        return;
      end
      model.resolve();
      c = model.compare(phase_received, 1, 0);
      if (c.errors != 0)
        fail($sformatf("records before a chip reset in traffic: %0d mismatches; first: %s", c.errors, c.first_error));
      $display("chip reset in traffic at %0.1f ns: %0d of %0d records made had left", $realtime, c.matched, model.expected.size());
    end
    if (rule == BEFORE_RESET_ONE_TRACE) begin
      if (phase_received.size() > 1)
        fail($sformatf("%0d records left for one edge before the reset", phase_received.size()));
      foreach (phase_received[i])
        if (phase_received[i].data[63:59] != {KIND_TRACE, 3'd0})
          fail($sformatf("record before the reset is %s, not the trace of pin 0", record_text(phase_received[i].data)));
    end
  endfunction

  task automatic do_apply_reset(int cycles, int judge_rule = BEFORE_RESET_IGNORED);
    @(negedge core_clk);
    #(random_real(0.1, core_period_ns / 2.0 - 0.1));
    rst_n = 0;
    judging = 0;
    resets_seen++;
    judge_before_reset(judge_rule);
    wait_core(cycles);
    #(random_real(0.5, core_period_ns / 2.0 - 0.5));
    rst_n = 1;
    reset_release_time = $realtime;
    release_cycle = core_cycle;
    forget_state();
    judging = 1;
  endtask

  // The bench side of a chip reset: the model starts over, planned edges are dropped.
  function automatic void forget_state();
    model.reset();
    for (int g = 0; g < 4; g++) begin
      model.clock_running[g] = cap_running[g];
      first_allowed[g] = NEVER;
      cap_stop_at[g] = -1;
    end
    for (int p = 0; p < 8; p++)
      plan[p].delete();
    phase_received.delete();
    result_bytes = 0;
    in_burst = 0;
    step_changes.delete();
    step_changes.push_back('{release_cycle + 4, release_cycle + 4, CHIP_STEP_RESET});
    res_rises = 0;
    for (int g = 0; g < 4; g++) begin
      ring_high_known[g] = 1;
      ring_high_value[g] = 0;
    end
  endfunction

  // starts and anchors

  function automatic bit [23:0] period_code(real half_ns);
    return 24'($rtoi(half_ns * 2.0 * 1000.0 * 256.0 + 0.5));
  endfunction

  // PERIOD and BIN apply to each word as it is normalized, so an enabled group takes
  // them only once it is stopped and drained.
  bit timing_write_allowed[4];

  task automatic write_timing(int g, int register, bit [23:0] value);
    bit [31:0] status;
    bit error;
    realtime start;
    if (model.enabled[g]) begin
      if (cap_running[g])
        stimulus_error($sformatf("timing register of group %0d written while its clock runs", g));
      start = $realtime;
      status = 0;
      while (!status[2] && $realtime - start < 60_000.0)
        spi_read(group_address(g, GREG_STATUS), status, error);
      if (!status[2])
        fail($sformatf("group %0d is not drained 60 us after its stop", g));
    end
    timing_write_allowed[g] = 1;
    spi_write(group_address(g, register), {8'(random32()), value});
    timing_write_allowed[g] = 0;
  endtask

  // The design's window count. Windows beyond it read 0 and ignore writes, so we write
  // a bound into each window from 2 on until one reads back 0.
  task automatic find_windows();
    bit [31:0] data;
    bit error;
    bit [23:0] bounds[WINDOW_SLOTS];
    int count;
    count = WINDOW_SLOTS;
    for (int w = 2; w < WINDOW_SLOTS; w++) begin
      bounds[w] = 24'(random32()) | 24'h1;
      spi_frame(1, window_bound_address(7, w), {8'(random32()), bounds[w]}, data, error);
      spi_read(window_bound_address(7, w), data, error);
      if (data == 0) begin
        count = w;
        break;
      end
      if (data != {8'd0, bounds[w]})
        fail($sformatf("window %0d of pin 7 reads bound %08h after a write of %06h", w, data, bounds[w]));
    end
    model.windows = count;
    model.windows_known = 1;
    for (int w = 2; w < count; w++)
      model.write_register(window_bound_address(7, w), {8'd0, bounds[w]});
    $display("WINDOWS_PER_PIN reads as %0d", count);
  endtask

  // Group 0 gets a trim of 3/256 ps, as software sets to follow a drifting clock. With a
  // PERIOD in whole eighths of a ps, count differences from bit 43 up drop out of every
  // time modulo 2^40, so no run would see them.
  localparam int PERIOD_TRIM = 3;

  task automatic program_periods();
    for (int g = 0; g < 4; g++) begin
      bit [23:0] code;
      code = period_code(cap_half_ns[g]) + (g == 0 ? 24'(PERIOD_TRIM) : 24'd0);
      if (code != model.period[g])
        write_timing(g, GREG_PERIOD, code);
    end
  endtask

  task automatic start_groups(bit [3:0] groups);
    for (int g = 0; g < 4; g++) begin
      if (!groups[g])
        continue;
      #(random_real(0.0, 20.0));
      start_clock(g);
    end
  endtask

  // Reads the anchor of the group's latest start and judges it.
  task automatic do_read_anchor(int g, int rule, time_ps_t exact, bit in_use_given, time_ps_t in_use);
    bit [31:0] low_word;
    bit [31:0] high_word;
    bit error;
    int epoch;
    time_ps_t anchor;
    time_ps_t lower;
    time_ps_t upper;
    time_ps_t known;
    time_ps_t chip_upper;
    longint start;
    epoch = model.current_epoch(g);
    if (epoch < 0) begin
      stimulus_error($sformatf("anchor of group %0d read before any start", g));
      return;
    end
    while (core_cycle < model.epochs[g][epoch].start_cycle + 40)
      @(posedge core_clk);
    start = model.epochs[g][epoch].start_cycle;
    lower = chip_time_low(start - 2) + time_ps_t'(longint'($signed(model.offset[g])));
    chip_upper = chip_time_high(start + 40) + time_ps_t'(longint'($signed(model.offset[g])));
    upper = chip_upper;
    if (model.latest_known_time(known))
      upper = latest(upper, known + 40'd100000);
    spi_read(anchor_lo_address(g), low_word, error);
    if (error)
      fail($sformatf("read of ANCHOR_LO[%0d] gave the error status", g));
    if (lower[39:32] == upper[39:32] && rule != ANCHOR_EXACT && chance(75)) begin
      high_word = {24'd0, lower[39:32]};
    end else begin
      spi_read(anchor_hi_address(g), high_word, error);
      if (error)
        fail($sformatf("read of ANCHOR_HI[%0d] gave the error status", g));
    end
    anchor = {high_word[7:0], low_word};
    model.set_proposal(g, epoch, anchor);
    if (earlier(anchor, lower))
      fail($sformatf("anchor of group %0d is %0d, before chip time plus OFFSET (%0d at the earliest)", g, anchor, lower));
    case (rule)
      ANCHOR_EXACT:
        if (anchor != exact)
          fail($sformatf("anchor of group %0d is %0d, expected %0d", g, anchor, exact));
      ANCHOR_CHIP:
        if (earlier(chip_upper, anchor))
          fail($sformatf("anchor of group %0d is %0d, after chip time plus OFFSET (%0d at the latest)", g, anchor, chip_upper));
      default:
        if (earlier(upper, anchor))
          fail($sformatf("anchor of group %0d is %0d, later than any term allows (%0d)", g, anchor, upper));
    endcase
    do_check_group_anchor(g, epoch, in_use_given, in_use);
  endtask

  // Reads the anchor in use from the group's ANCHOR register. Until both markers have
  // taken it, the register still holds the anchor of the start before, and we judge it
  // again at the next checkpoint.
  task automatic do_check_group_anchor(int g, int epoch, bit exact_given, time_ps_t exact);
    bit [31:0] low_word;
    bit [31:0] high_word;
    bit error;
    time_ps_t expected;
    time_ps_t value;
    bit earlier_value;
    bit high_bits;
    if (!model.settle(g, epoch))
      return;
    expected = model.anchor_shown(g, epoch);
    if (exact_given && model.epochs[g][epoch].anchor != exact)
      stimulus_error($sformatf("group %0d: the model gives anchor %0d, the case expects %0d", g, model.epochs[g][epoch].anchor, exact));
    high_bits = expected[39:32] != 0;
    for (int e = 0; e < epoch; e++)
      if (model.epochs[g][e].anchor_known && model.epochs[g][e].anchor[39:32] != 0)
        high_bits = 1;
    spi_read(group_address(g, GREG_ANCHOR_LO), low_word, error);
    if (error)
      fail($sformatf("read of group %0d ANCHOR_LO gave the error status", g));
    if (high_bits || chance(25)) begin
      spi_read(group_address(g, GREG_ANCHOR_HI), high_word, error);
      if (error || high_word[31:8] != 0)
        fail($sformatf("read of group %0d ANCHOR_HI gave %08h, error %0d", g, high_word, error));
    end else begin
      high_word = {24'd0, expected[39:32]};
    end
    value = {high_word[7:0], low_word};
    earlier_value = model.earlier_base(g, epoch, value);
    if (value == expected)
      model.epochs[g][epoch].anchor_read = 1;
    else if (!earlier_value)
      fail($sformatf("group %0d ANCHOR is %0d, expected %0d (proposal %0d)", g, value, expected, model.epochs[g][epoch].proposal));
  endtask

  // The proposal of a start that the next start replaces in ANCHOR[g] within a microsecond.
  // The clock starts after_ns before the read of ANCHOR_LO[g] is issued at bit 15 of its
  // frame, and ANCHOR_HI[g] is taken from the chip time bounds.
  bit proposal_started;

  task automatic do_start_reading_proposal(int g, real after_ns);
    bit [31:0] low_word;
    bit error;
    int epoch;
    longint start;
    time_ps_t lower;
    time_ps_t upper;
    time_ps_t known;
    time_ps_t anchor;
    fork
      spi_read(anchor_lo_address(g), low_word, error);
      begin
        wait (spi_request == 1);
        wait_ns(50.0 + 15.0 * 2.0 * SPI_HALF_NS - after_ns);
        start_clock(g);
        epoch = model.current_epoch(g);
        proposal_started = 1;
      end
    join
    if (error)
      fail($sformatf("read of ANCHOR_LO[%0d] gave the error status", g));
    if (epoch < 0 || epoch >= model.epochs[g].size() || model.epochs[g][epoch].start_time > spi_read_time) begin
      stimulus_error($sformatf("the proposal of group %0d was read before its start", g));
      return;
    end
    if (epoch + 1 < model.epochs[g].size() && model.epochs[g][epoch + 1].start_time < spi_read_time + 100.0) begin
      stimulus_error($sformatf("the proposal of group %0d was read after its next start", g));
      return;
    end
    start = model.epochs[g][epoch].start_cycle;
    lower = chip_time_low(start - 2) + time_ps_t'(longint'($signed(model.offset[g])));
    upper = chip_time_high(start + 40) + time_ps_t'(longint'($signed(model.offset[g])));
    if (model.latest_known_time(known))
      upper = latest(upper, known + 40'd100000);
    if (lower[39:32] != upper[39:32]) begin
      stimulus_error($sformatf("the proposal of group %0d was read early with its upper bits unknown", g));
      return;
    end
    anchor = {lower[39:32], low_word};
    model.set_proposal(g, epoch, anchor);
    $display("group %0d start %0d: proposal %0d read %0.1f ns after the start", g, epoch, anchor,
             spi_read_time - model.epochs[g][epoch].start_time);
    if (earlier(anchor, lower) || earlier(upper, anchor))
      fail($sformatf("anchor of group %0d is %0d, outside %0d to %0d", g, anchor, lower, upper));
  endtask

  // ANCHOR_FRACTION bits read as 1 and found right, and the capture cycles from the latest
  // PERIOD write to its switch
  bit [7:0] fraction_ones[4];
  longint rebase_delay[4];

  // BASE_COUNT once the group's latest markers have been taken: the chip's count of the
  // marker cycle, from which the bench maps the chip's counts to its own cycles.
  task automatic do_read_base(int g);
    bit [31:0] low_word;
    bit [31:0] high_word;
    bit [31:0] fraction;
    bit error;
    int epoch;
    time_ps_t expected;
    realtime start;
    epoch = model.marker_epoch(g, model.current_epoch(g));
    if (epoch < 0 || !model.settle(g, epoch)) begin
      stimulus_error($sformatf("base count of group %0d wanted before its anchor is known", g));
      return;
    end
    expected = model.anchor_shown(g, epoch);
    start = $realtime;
    low_word = ~expected[31:0];
    while (low_word != expected[31:0] && $realtime - start < 80_000.0)
      spi_read(group_address(g, GREG_ANCHOR_LO), low_word, error);
    if (low_word != expected[31:0]) begin
      fail($sformatf("group %0d ANCHOR_LO is %08h, not %08h of its latest start, 80 us after", g, low_word, expected[31:0]));
      return;
    end
    model.epochs[g][epoch].anchor_read = 1;
    spi_read(group_address(g, GREG_BASE_COUNT_LO), low_word, error);
    spi_read(group_address(g, GREG_BASE_COUNT_HI), high_word, error);
    spi_read(group_address(g, GREG_ANCHOR_FRACTION), fraction, error);
    if (high_word[31:16] != 0 || fraction[31:8] != 0)
      fail($sformatf("group %0d BASE_COUNT_HI %08h or ANCHOR_FRACTION %08h has bits above its field", g, high_word, fraction));
    if (model.epochs[g][epoch].rebases.size() == 0) begin
      if (fraction != 0)
        fail($sformatf("group %0d ANCHOR_FRACTION is %0d after a marker", g, fraction));
      model.set_marker_count(g, epoch, longint'({high_word[15:0], low_word}));
      $display("group %0d start %0d: marker cycle %0d has count %0d", g, epoch, model.epochs[g][epoch].cycle_k0,
               model.epochs[g][epoch].count_k0);
    end else begin
      time_ps_t at;
      bit [7:0] shown_fraction;
      longint count;
      bit count_known;
      void'(model.group_base(g, at, shown_fraction, count, count_known));
      if (count_known && ({high_word[15:0], low_word} != count[47:0] || fraction[7:0] != shown_fraction))
        fail($sformatf("group %0d BASE_COUNT %0d and ANCHOR_FRACTION %0d, expected %0d and %0d", g, {high_word[15:0], low_word},
                       fraction, count, shown_fraction));
      else if (count_known)
        fraction_ones[g] |= fraction[7:0];
    end
  endtask

  // Waits for the period change to end in STATUS, then takes C_s from BASE_COUNT and checks
  // the time base that ANCHOR and ANCHOR_FRACTION show against the exact token value.
  longint rebase_write_cycle[4];

  task automatic do_finish_rebase(int g);
    bit [31:0] status;
    bit [31:0] low_word;
    bit [31:0] high_word;
    bit [31:0] fraction;
    bit error;
    realtime start;
    longint count;
    longint cycle;
    string problem;
    time_ps_t at;
    bit [7:0] expected_fraction;
    longint expected_count;
    bit count_known;
    start = $realtime;
    status = 32'h8;
    while (status[3] && $realtime - start < 100_000.0)
      spi_read(group_address(g, GREG_STATUS), status, error);
    if (status[3]) begin
      fail($sformatf("group %0d still shows a period change pending 100 us after the write", g));
      return;
    end
    spi_read(group_address(g, GREG_BASE_COUNT_LO), low_word, error);
    spi_read(group_address(g, GREG_BASE_COUNT_HI), high_word, error);
    count = longint'({high_word[15:0], low_word});
    if (bench_fault("rebase_count"))
      count++;
    problem = model.finish_rebase(g, count, cycle);
    if (problem != "") begin
      fail($sformatf("group %0d after its period change: %s", g, problem));
      return;
    end
    $display("group %0d switched PERIOD at count %0d, capture cycle %0d, %0d cycles after the cycle of the write",
             g, count, cycle, cycle - rebase_write_cycle[g]);
    rebase_delay[g] = cycle - rebase_write_cycle[g];
    if (cycle < rebase_write_cycle[g] - 2 || cycle > rebase_write_cycle[g] + 6)
      fail($sformatf("group %0d switched PERIOD in capture cycle %0d, the write was issued in cycle %0d", g, cycle, rebase_write_cycle[g]));
    void'(model.group_base(g, at, expected_fraction, expected_count, count_known));
    spi_read(group_address(g, GREG_ANCHOR_LO), low_word, error);
    spi_read(group_address(g, GREG_ANCHOR_HI), high_word, error);
    spi_read(group_address(g, GREG_ANCHOR_FRACTION), fraction, error);
    if ({high_word, low_word} != {24'd0, at} || fraction != {24'd0, expected_fraction})
      fail($sformatf("group %0d time base after its period change is %0d + %0d/256 ps, expected %0d + %0d/256", g,
                     {high_word[7:0], low_word}, fraction, at, expected_fraction));
    else
      fraction_ones[g] |= fraction[7:0];
    model.epochs[g][model.current_epoch(g)].anchor_read = 1;
  endtask

  // A snapshot as software takes it: chip time and the published counts at one core_clk edge.
  time_ps_t snapshot_time;
  longint snapshot_count[4];
  longint snapshot_cycle[4];
  realtime snapshot_at;

  // Capture cycle in progress at a time, in the group's current run.
  function automatic longint cycle_at(int g, realtime at);
    return run_first_cycle[g] + longint'($floor((at - run_start_time[g]) / (2.0 * cap_half_ns[g])));
  endfunction

  int snapshots_taken;

  task automatic do_take_snapshot(bit [3:0] groups);
    bit [31:0] low_word;
    bit [31:0] high_word;
    bit error;
    longint write_cycle;
    realtime write_time;
    longint cycles;
    longint snapshot_edge;
    do_spi_write(REG_SNAPSHOT, random32());
    snapshots_taken++;
    write_cycle = spi_write_cycle;
    write_time = spi_write_time;
    spi_read(REG_SNAP_TIME_LO, low_word, error);
    if (chance(30)) begin
      spi_read(REG_SNAP_TIME_HI, high_word, error);
      if (high_word[31:8] != 0)
        fail($sformatf("SNAP_TIME_HI is %08h, above its 8 bits", high_word));
    end else begin
      high_word = 32'(chip_time_low(write_cycle) >> 32);
    end
    snapshot_time = {high_word[7:0], low_word};
    if (earlier(snapshot_time, chip_time_low(write_cycle)) || earlier(chip_time_high(write_cycle + 24), snapshot_time))
      fail($sformatf("SNAP_TIME is %0d, the write was issued in core cycle %0d, at chip time %0d", snapshot_time, write_cycle,
                     chip_time_low(write_cycle)));

    // the core_clk edge of the snapshot, from chip time while CHIP_STEP has its reset value
    snapshot_edge = longint'($ceil(real'(snapshot_time) * 65536.0 / real'(CHIP_STEP_RESET) - 0.000001));
    snapshot_at = origin_time + real'(snapshot_edge) * core_period_ns;
    spi_read(REG_SNAP_CYCLES, low_word, error);
    cycles = longint'(low_word);
    if (cycles < write_cycle - release_cycle - 4 || cycles > write_cycle - release_cycle - 4 + 24)
      fail($sformatf("SNAP_CYCLES is %0d, the snapshot was written in core cycle %0d after chip time started", cycles,
                     write_cycle - release_cycle - 4));
    if (step_changes.size() == 1 && (cycles < snapshot_edge - 4 || cycles > snapshot_edge + 4))
      fail($sformatf("SNAP_CYCLES is %0d, SNAP_TIME %0d is chip time at cycle %0d", cycles, snapshot_time, snapshot_edge));

    for (int g = 0; g < 4; g++) begin
      int epoch;
      longint latency;
      if (!groups[g])
        continue;
      spi_read(group_address(g, GREG_SNAP_COUNT_LO), low_word, error);
      spi_read(group_address(g, GREG_SNAP_COUNT_HI), high_word, error);
      if (high_word[31:16] != 0)
        fail($sformatf("group %0d SNAP_COUNT_HI is %08h, above its 16 bits", g, high_word));
      snapshot_count[g] = longint'({high_word[15:0], low_word});
      if (bench_fault("snap_count"))
        snapshot_count[g] += snapshots_taken;
      epoch = model.marker_epoch(g, model.current_epoch(g));
      if (epoch < 0 || !model.epochs[g][epoch].count_known || epoch != model.current_epoch(g))
        continue;
      snapshot_cycle[g] = model.epochs[g][epoch].cycle_k0 + (snapshot_count[g] - model.epochs[g][epoch].count_k0);
      $display("group %0d SNAP_COUNT %0d is the count of capture cycle %0d, against cycle %0d at the snapshot", g, snapshot_count[g],
               snapshot_cycle[g], cap_running[g] ? cycle_at(g, snapshot_at) : cap_cycle[g]);
      if (cap_running[g] && step_changes.size() == 1) begin
        latency = cycle_at(g, snapshot_at) - snapshot_cycle[g];
        if (latency < 0 || latency > 4)
          fail($sformatf("group %0d SNAP_COUNT is the count of capture cycle %0d, %0d cycles before the cycle of the snapshot",
                         g, snapshot_cycle[g], latency));
      end else if (!cap_running[g] && (snapshot_cycle[g] < cap_cycle[g] - 2 || snapshot_cycle[g] > cap_cycle[g] + 1)) begin
        fail($sformatf("group %0d stopped after capture cycle %0d, but SNAP_COUNT is the count of cycle %0d", g, cap_cycle[g],
                       snapshot_cycle[g]));
      end
    end
  endtask

  // Anchors in use that were not yet taken when read, once quiet.
  task automatic check_waiting_anchors();
    for (int g = 0; g < 4; g++) begin
      int epoch;
      bit [31:0] low_word;
      bit [31:0] high_word;
      bit error;
      epoch = model.current_epoch(g);
      if (epoch < 0 || model.epochs[g][epoch].anchor_read || !model.settle(g, epoch))
        continue;
      spi_read(group_address(g, GREG_ANCHOR_LO), low_word, error);
      spi_read(group_address(g, GREG_ANCHOR_HI), high_word, error);
      if ({high_word[7:0], low_word} != model.anchor_shown(g, epoch))
        fail($sformatf("group %0d ANCHOR is %0d once quiet, expected %0d (proposal %0d)", g, {high_word[7:0], low_word},
                       model.anchor_shown(g, epoch), model.epochs[g][epoch].proposal));
      model.epochs[g][epoch].anchor_read = 1;
    end
  endtask

  // After an enable of a running group, k0 follows from the time of its first edge, which we read from the ring.
  task automatic do_resolve_k0(int g, int pin);
    int epoch;
    int entry;
    int index;
    bit [31:0] low_word;
    bit [31:0] high_word;
    bit error;
    time_ps_t at;
    bit found;
    epoch = model.current_epoch(g);
    index = -1;
    foreach (model.pending[i])
      if (model.pending[i].chip_pin == 2 * g + pin && model.pending[i].epoch == epoch) begin
        index = i;
        break;
      end
    if (index < 0) begin
      stimulus_error($sformatf("k0 of group %0d wanted before its first edge", g));
      return;
    end
    entry = ring_entry_of(index);
    spi_read(ring_address(g, pin, entry), low_word, error);
    spi_read(group_address(g, GREG_RING_HIGH), high_word, error);
    ring_high_known[g] = 1;
    ring_high_value[g] = high_word[15:0];
    at = {high_word[7:0], low_word};
    found = 0;
    for (longint candidate = model.epochs[g][epoch].start_cap_cycle + 1; candidate <= model.epochs[g][epoch].start_cap_cycle + 10; candidate++) begin
      model.set_k0(g, epoch, candidate);
      if (model.time_of(g, epoch, model.pending[index].cycle, model.pending[index].fine) == at) begin
        found = 1;
        break;
      end
    end
    if (!found)
      fail($sformatf("first edge of group %0d after its enable has time %0d, which no k0 within 10 cycles of the enable gives", g, at));
    else
      $display("group %0d enabled while running: k0 is %0d capture cycles after the enable", g,
               model.epochs[g][epoch].cycle_k0 - model.epochs[g][epoch].start_cap_cycle);
  endtask

  // Ring entry that the pending edge at index will take.
  function automatic int ring_entry_of(int index);
    int p;
    int earlier_edges;
    p = model.pending[index].chip_pin;
    earlier_edges = 0;
    for (int i = 0; i < index; i++)
      if (model.pending[i].chip_pin == p && !model.pending[i].dropped)
        earlier_edges++;
    return (model.ring_index[p] + earlier_edges) % RING_ENTRIES;
  endfunction

  bit ring_read_refused;

  // RING_HIGH of each group as the bench last saw it set, once known
  bit ring_high_known[4];
  bit [15:0] ring_high_value[4];

  // checkpoints

  typedef struct {
    int unsigned edge_count;
    int unsigned record_count;
    int unsigned drop_queue;
    int unsigned drop_bank;
  } counters_t;

  task automatic read_counters(output counters_t c);
    bit [31:0] data;
    bit error;
    spi_read(REG_EDGE_COUNT, data, error);
    c.edge_count = data;
    spi_read(REG_RECORD_COUNT, data, error);
    c.record_count = data;
    spi_read(REG_DROP_QUEUE, data, error);
    c.drop_queue = data;
    spi_read(REG_DROP_BANK, data, error);
    c.drop_bank = data;
  endtask

  int queue_drop_kept;
  int queue_drop_tolerance;

  // Waits for every planned edge to be released and every record to leave, then judges them.
  task automatic do_checkpoint(string label, int rule, real release_timeout_us, bit counters_too);
    string missing;
    bit [31:0] released;
    bit error;
    realtime start;
    comparison_t c;
    counters_t counters;
    int unsigned queue_drops;

    wait_planned_out();
    wait_ns(1500.0);
    missing = model.unresolved();
    if (missing != "") begin
      stimulus_error({label, ": ", missing});
      return;
    end
    model.resolve();

    // With no drops the last expected record marks the end; otherwise EDGE_COUNT does.
    start = $realtime;
    if (rule == NO_DROPS) begin
      while (phase_received.size() < model.expected.size() && $realtime - start < release_timeout_us * 1000.0 + 16.0 * core_period_ns * model.expected.size())
        @(posedge core_clk);
    end else begin
      forever begin
        spi_read(REG_EDGE_COUNT, released, error);
        if (released == model.edge_count)
          break;
        if ($realtime - start > release_timeout_us * 1000.0) begin
          fail($sformatf("%s: EDGE_COUNT is %0d, expected %0d (%0d edges in this phase)", label, released, model.edge_count, model.phase_edges));
          break;
        end
      end
    end
    wait_port_idle(80, 200_000.0);
    check_waiting_anchors();

    c = model.compare(phase_received, rule != NO_DROPS, rule == BANK_DROPS);
    if (c.errors != 0)
      fail($sformatf("%s: %0d record mismatches; first: %s", label, c.errors, c.first_error));
    queue_drops = rule == QUEUE_DROPS ? c.dropped : 0;
    if (!counters_too && rule != QUEUE_DROPS) begin
      model.account(c, queue_drops);
      $display("checkpoint %s at %0.1f ns: %0d edges, %0d records made, %0d received, %0d dropped",
               label, $realtime, model.phase_edges, model.expected.size(), c.matched, c.dropped);
      phase_received.delete();
      return;
    end
    read_counters(counters);
    if (counters.edge_count != model.edge_count)
      fail($sformatf("%s: EDGE_COUNT is %0d, expected %0d", label, counters.edge_count, model.edge_count));
    case (rule)
      NO_DROPS, BANK_DROPS: begin
        if (counters.drop_queue != model.drop_queue)
          fail($sformatf("%s: DROP_QUEUE is %0d, expected %0d", label, counters.drop_queue, model.drop_queue));
      end
      QUEUE_DROPS: begin
        int estimate;
        estimate = model.expected.size() - queue_drop_kept;
        if (counters.drop_queue - model.drop_queue != c.dropped)
          fail($sformatf("%s: DROP_QUEUE grew by %0d while %0d records were missing", label, counters.drop_queue - model.drop_queue, c.dropped));
        if (int'(c.dropped) < estimate - queue_drop_tolerance || int'(c.dropped) > estimate + queue_drop_tolerance)
          fail($sformatf("%s: %0d records dropped at the queue, expected %0d within %0d", label, c.dropped, estimate, queue_drop_tolerance));
      end
      default: ;
    endcase
    model.account(c, queue_drops);
    if (rule != LOSS_ALLOWED) begin
      if (counters.drop_bank != model.drop_bank)
        fail($sformatf("%s: DROP_BANK is %0d, expected %0d", label, counters.drop_bank, model.drop_bank));
      if (counters.record_count != model.record_count)
        fail($sformatf("%s: RECORD_COUNT is %0d, expected %0d", label, counters.record_count, model.record_count));
    end
    $display("checkpoint %s at %0.1f ns: %0d edges, %0d records made, %0d received, %0d dropped",
             label, $realtime, model.phase_edges, model.expected.size(), c.matched, c.dropped);
    phase_received.delete();
  endtask

  // Per-group counters against the model, once quiet.
  task automatic do_check_group_counters(int g);
    bit [31:0] ignored;
    do_check_read(group_address(g, GREG_EDGE_COUNT0), 1, ignored);
    do_check_read(group_address(g, GREG_EDGE_COUNT1), 1, ignored);
    do_check_read(group_address(g, GREG_RING_INDEX), 1, ignored);
    do_check_read(group_address(g, GREG_OVERFLOW_COUNT), 1, ignored);
    do_check_read(group_address(g, GREG_STATUS), 1, ignored);
  endtask

  // Reads ring entries of one pin, with RING_HIGH, once quiet.
  task automatic do_check_ring(int p, int entries);
    int g;
    int pin;
    int entry;
    bit [31:0] low_word;
    bit [31:0] high_word;
    bit error;
    g = p / 2;
    pin = p % 2;
    for (int i = 0; i < entries; i++) begin
      entry = (model.ring_index[p] - 1 - i + RING_ENTRIES) % RING_ENTRIES;
      if (!model.ring_written[p][entry])
        break;
      spi_read(ring_address(g, pin, entry), low_word, error);
      if (error)
        fail($sformatf("ring read of pin %0d entry %0d gave the error status", p, entry));
      spi_read(group_address(g, GREG_RING_HIGH), high_word, error);
      ring_high_known[g] = 1;
      ring_high_value[g] = model.ring[p][entry][47:32];
      if ({high_word[15:0], low_word} != model.ring[p][entry])
        fail($sformatf("ring of pin %0d entry %0d holds %012h, expected %012h", p, entry, {high_word[15:0], low_word}, model.ring[p][entry]));
    end
  endtask

  // common bring-up

  task automatic bring_up(bit [3:0] groups, bit trace, bit width_records, bit window_records, bit match_periods);
    apply_reset(random_range(8, 16));
    if (match_periods)
      program_periods();
    set_ctrl(groups, trace, width_records, window_records);
    start_groups(groups);
    for (int g = 0; g < 4; g++)
      if (groups[g])
        read_anchor(g, ANCHOR_CHIP);
  endtask

  // Stops group h and restarts it once a lone edge of group g has been released, so that h's
  // anchor becomes that edge's time plus 1 ps. Groups that share this residue can tie exactly.
  task automatic align_anchor(int h, int g, real settle_ns);
    longint c;
    time_ps_t last;
    int epoch;
    spi_write(offset_address(h), -32'sd20_000_000);
    if (cap_running[h]) begin
      stop_clock(h);
      wait_stopped(h);
    end
    wait_ns(1000.0);
    c = next_cycle(g, 3);
    epoch = model.current_epoch(g);
    put_edge(g, 0, c, !pin_level[2 * g], 1);
    last = model.time_of(g, epoch, c, 1);
    wait_cycle(g, c + 1);
    wait_ns(settle_ns);
    start_clock(h);
    read_anchor(h, ANCHOR_EXACT, last + 1);
  endtask

  // Command server. Register checks, checkpoints, anchors and resets run in this one
  // process and the tasks that the runs call only hand over their arguments, which keeps
  // the compiled bench small, since Verilator inlines every module task at each call.
  localparam int COMMAND_WRITE = 1;
  localparam int COMMAND_CHECK_READ = 2;
  localparam int COMMAND_STATUS = 3;
  localparam int COMMAND_CHECKPOINT = 4;
  localparam int COMMAND_ANCHOR = 5;
  localparam int COMMAND_K0 = 6;
  localparam int COMMAND_GROUP_COUNTERS = 7;
  localparam int COMMAND_RING = 8;
  localparam int COMMAND_RESET = 9;
  localparam int COMMAND_RING_READ = 10;
  localparam int COMMAND_CHIP_TIME = 11;
  localparam int COMMAND_SNAPSHOT = 12;
  localparam int COMMAND_PROPOSAL = 13;
  localparam int COMMAND_BASE = 14;
  localparam int COMMAND_REBASE = 15;
  localparam int COMMAND_TAKE_SNAPSHOT = 16;

  int command;
  bit command_claimed;
  bit [12:0] command_address;
  bit [31:0] command_data;
  int command_number;
  int command_group;
  int command_pin;
  int command_rule;
  bit command_flag;
  bit command_other_flag;
  real command_timeout;
  time_ps_t command_exact;
  bit command_in_use_given;
  time_ps_t command_in_use;
  string command_label;
  bit [31:0] command_result;

  task automatic claim_commands();
    while (command_claimed)
      @(posedge core_clk);
    command_claimed = 1;
  endtask

  task automatic run_command(int kind);
    command = kind;
    wait (command == 0);
    command_claimed = 0;
  endtask

  initial begin : command_server
    command = 0;
    command_claimed = 0;
    forever begin
      wait (command != 0);
      case (command)
        COMMAND_WRITE: do_spi_write(command_address, command_data, command_number);
        COMMAND_CHECK_READ: do_check_read(command_address, command_flag, command_result);
        COMMAND_STATUS: do_check_status();
        COMMAND_CHECKPOINT: do_checkpoint(command_label, command_rule, command_timeout, command_flag);
        COMMAND_ANCHOR: do_read_anchor(command_group, command_rule, command_exact, command_in_use_given, command_in_use);
        COMMAND_K0: do_resolve_k0(command_group, command_pin);
        COMMAND_GROUP_COUNTERS: do_check_group_counters(command_group);
        COMMAND_RING: do_check_ring(command_pin, command_number);
        COMMAND_RESET: do_apply_reset(command_number, command_rule);
        COMMAND_RING_READ: do_ring_read(command_group, command_pin, command_number, command_flag, command_other_flag, command_label);
        COMMAND_CHIP_TIME: do_check_chip_time();
        COMMAND_SNAPSHOT: do_check_snapshot();
        COMMAND_PROPOSAL: do_start_reading_proposal(command_group, command_timeout);
        COMMAND_BASE: do_read_base(command_group);
        COMMAND_REBASE: do_finish_rebase(command_group);
        COMMAND_TAKE_SNAPSHOT: do_take_snapshot(command_address[3:0]);
        default: fail($sformatf("unknown bench command %0d", command));
      endcase
      command = 0;
    end
  end

  task automatic spi_write(bit [12:0] address, bit [31:0] data, input int bits = 64);
    claim_commands();
    command_address = address;
    command_data = data;
    command_number = bits;
    run_command(COMMAND_WRITE);
  endtask

  task automatic check_read(bit [12:0] address, bit quiet, output bit [31:0] data);
    claim_commands();
    command_address = address;
    command_flag = quiet;
    run_command(COMMAND_CHECK_READ);
    data = command_result;
  endtask

  task automatic check(bit [12:0] address);
    bit [31:0] ignored;
    check_read(address, 1, ignored);
  endtask

  task automatic check_status();
    claim_commands();
    run_command(COMMAND_STATUS);
  endtask

  task automatic checkpoint(string label, int rule = NO_DROPS, real release_timeout_us = 60.0, bit counters_too = 0);
    claim_commands();
    command_label = label;
    command_rule = rule;
    command_timeout = release_timeout_us;
    command_flag = counters_too;
    run_command(COMMAND_CHECKPOINT);
  endtask

  task automatic read_anchor(int g, int rule = ANCHOR_RANGE, time_ps_t exact = 0, bit in_use_given = 0, time_ps_t in_use = 0);
    claim_commands();
    command_group = g;
    command_rule = rule;
    command_exact = exact;
    command_in_use_given = in_use_given;
    command_in_use = in_use;
    run_command(COMMAND_ANCHOR);
  endtask

  task automatic resolve_k0(int g, int pin);
    claim_commands();
    command_group = g;
    command_pin = pin;
    run_command(COMMAND_K0);
  endtask

  task automatic check_group_counters(int g);
    claim_commands();
    command_group = g;
    run_command(COMMAND_GROUP_COUNTERS);
  endtask

  task automatic check_ring(int p, int entries);
    claim_commands();
    command_pin = p;
    command_number = entries;
    run_command(COMMAND_RING);
  endtask

  task automatic apply_reset(int cycles, int judge_rule = BEFORE_RESET_IGNORED);
    claim_commands();
    command_number = cycles;
    command_rule = judge_rule;
    run_command(COMMAND_RESET);
  endtask

  task automatic ring_read(int g, int pin, int entry, bit may_fail, bit may_succeed, string label);
    claim_commands();
    command_group = g;
    command_pin = pin;
    command_number = entry;
    command_flag = may_fail;
    command_other_flag = may_succeed;
    command_label = label;
    run_command(COMMAND_RING_READ);
  endtask

  task automatic check_chip_time();
    claim_commands();
    run_command(COMMAND_CHIP_TIME);
  endtask

  task automatic check_snapshot();
    claim_commands();
    run_command(COMMAND_SNAPSHOT);
  endtask

  // Starts the group's clock with a read of its proposal under way, and returns once it runs.
  task automatic start_reading_proposal(int g, real after_ns = 200.0);
    proposal_started = 0;
    fork
      begin
        claim_commands();
        command_group = g;
        command_timeout = after_ns;
        run_command(COMMAND_PROPOSAL);
      end
    join_none
    wait (proposal_started == 1);
  endtask

  task automatic read_base(int g);
    claim_commands();
    command_group = g;
    run_command(COMMAND_BASE);
  endtask

  task automatic finish_rebase(int g);
    claim_commands();
    command_group = g;
    run_command(COMMAND_REBASE);
  endtask

  task automatic take_snapshot(bit [3:0] groups);
    claim_commands();
    command_address = {9'd0, groups};
    run_command(COMMAND_TAKE_SNAPSHOT);
  endtask

  // tests

  `include "roubaix_tia_tests.svh"
  `include "roubaix_tia_protocol_tests.svh"
  `include "roubaix_tia_corner_tests.svh"

  // run control

  initial begin
    resets_seen = 0;
    judging = 0;
    core_cycle = 0;
    rst_n = 0;
    spi_sclk = 0;
    spi_cs_n = 1;
    spi_mosi = 0;
    spi_busy = 0;
    spi_cs_rise_time = 0.0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    last_res_rise = 0.0;
    result_bytes = 0;
    burst_number = 0;
    in_burst = 0;
    random_data_when_idle = 1;
    spi_zero_fill = 0;
    sustained_done = 0;
    queue_drop_kept = 0;
    queue_drop_tolerance = 0;
    snapshots_taken = 0;
    proposal_started = 0;
    origin_time = 0.0;
    for (int g = 0; g < 4; g++) begin
      timing_write_allowed[g] = 0;
      marker_open[g] = 0;
      run_epoch[g] = -1;
      rebase_write_cycle[g] = 0;
      rebase_delay[g] = 2;
      fraction_ones[g] = 0;
      still_count_known[g] = 0;
      cap_request[g] = 0;
      cap_running[g] = 0;
      cap_cycle[g] = 0;
      cap_stop_at[g] = -1;
      first_allowed[g] = NEVER;
      cap_stopped_time[g] = 0.0;
    end
    for (int p = 0; p < 8; p++)
      pin_level[p] = 0;
    cap_half_ns[0] = 9.998;
    cap_half_ns[1] = 10.000;
    cap_half_ns[2] = 10.002;
    cap_half_ns[3] = 10.004;
    model = new();
    release_cycle = 0;
    res_rises = 0;
    step_changes.push_back('{4, 4, CHIP_STEP_RESET});

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 7.272;
    if (!$value$plusargs("bench_fault=%s", bench_fault_name))
      bench_fault_name = "";
    else
      $display("bench fault %s: this run is expected to fail", bench_fault_name);
    rng = new(seed);
    bench_verdict = new(MAX_ERRORS);
    bench_verdict.test = test_name;

    case (test_name)
      "workload": test_workload();
      "burst": test_burst();
      "order": test_order();
      "windows": test_windows();
      "widths": test_widths();
      "overflow": test_overflow();
      "spi": test_spi();
      "resets": test_resets();
      "restart": test_restart();
      "align": test_align();
      "queued": test_queued();
      "protocol": test_protocol();
      default: fail({"unknown test ", test_name});
    endcase

    if (bench_verdict.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", bench_verdict.errors, test_name);
    $finish;
  end

  // watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 4000.0;
    #(limit_us * 1000.0);
    $display("ERROR at %0.1f ns: watchdog, the run did not finish within %0.0f us", $realtime, limit_us);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
