`timescale 1ns/1ps

// Unit bench of pulse_width_checker: widths at the limits, restart markers,
// same-polarity edges and levels held for 2^38 ps and more.
module pulse_width_checker_tb;
  import tia_pkg::*;

  localparam longint TIME_MODULUS = 64'd1 << TIME_BITS;
  localparam longint CAPTURE_PERIOD_PS = 20000;
  localparam longint CORE_STEP_PS = 7272;
  localparam longint EXPIRY_PS = 64'd1 << 38;
  localparam longint MS_PS = 1_000_000_000;
  localparam longint SECOND_PS = 1000 * MS_PS;

  // Far from every edge and from the 2^38 ps mark we move the bound by 2^20 ps
  // per cycle, so that a level held for over a second takes about a million
  // cycles. Near them it moves by one core cycle of capture time, as it does on
  // the chip.
  localparam longint COARSE_STEP_PS = 64'd1 << 20;
  localparam longint FINE_REACH_PS = 64'd1 << 26;

  // Times are kept unwrapped from this origin, 2 us before the 40-bit wrap,
  // and reach the checker modulo 2^40.
  localparam longint ORIGIN_PS = TIME_MODULUS - 2_000_000;

  logic                  clk;
  logic                  rst_n;
  logic                  advance;
  logic [1:0]            token_kind;
  logic                  token_polarity;
  logic [TIME_BITS-1:0]  token_time;
  logic [TIME_BITS-1:0]  pin_bound;
  logic [31:0]           width_min;
  logic [31:0]           width_max;
  logic                  push;
  logic [1:0]            push_width;

  pulse_width_checker dut (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .token_kind(token_kind),
    .token_polarity(token_polarity),
    .token_time(token_time),
    .pin_bound(pin_bound),
    .width_min(width_min),
    .width_max(width_max),
    .push(push),
    .push_width(push_width)
  );

  // bench state
  longint group_time;
  longint latest;
  longint bound_stage;
  longint last_edge_time;
  longint mark_time;
  bit     previous_valid;
  bit     previous_polarity;
  longint previous_time;
  int     errors;
  int     edges_checked;
  int     flags_seen[4];
  longint cycles;
  bit [31:0] noise;
  string  case_name;

  function automatic logic [TIME_BITS-1:0] to_chip(longint value);
    longint folded;
    folded = value % TIME_MODULUS;
    if (folded < 0)
      folded += TIME_MODULUS;
    return TIME_BITS'(folded);
  endfunction

  function automatic bit [31:0] next_noise(bit [31:0] state);
    bit [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic longint min_distance(longint a, longint b);
    longint d;
    d = a - b;
    return d < 0 ? -d : d;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR at cycle %0d in %s: %s", cycles, case_name, message);
  endtask

  // one clock cycle
  // Inputs are set after the falling edge and the outputs are checked just
  // before the rising edge that takes the token.
  task automatic tick(bit taken, bit [1:0] kind, longint value);
    #3;
    clk = 1'b1;
    #3;
    clk = 1'b0;
    cycles++;
    if (taken && (kind == TOKEN_EDGE || kind == TOKEN_MARKER || kind == TOKEN_BOUND)) begin
      if (kind == TOKEN_MARKER || value > latest)
        latest = value;
    end
    pin_bound = to_chip(bound_stage);
    bound_stage = latest;
  endtask

  task automatic present(bit taken, bit [1:0] kind, bit polarity, longint value);
    advance = taken;
    token_kind = kind;
    token_polarity = polarity;
    token_time = to_chip(value);
  endtask

  // bound tokens and idle cycles up to a time
  task automatic run_until(longint target);
    longint count_floor;
    longint step;
    while (group_time < target) begin
      noise = next_noise(noise);
      if (min_distance(target, group_time) > FINE_REACH_PS
          && min_distance(group_time, last_edge_time) > FINE_REACH_PS
          && min_distance(group_time - last_edge_time, EXPIRY_PS) > FINE_REACH_PS)
        step = COARSE_STEP_PS;
      else
        step = CORE_STEP_PS;
      count_floor = mark_time + ((group_time - mark_time) / CAPTURE_PERIOD_PS - 1) * CAPTURE_PERIOD_PS;
      if (noise[3:0] == 4'd0) begin
        present(noise[4], TOKEN_NONE, noise[5], longint'(noise[31:8]));
      end else if (noise[3:0] == 4'd1) begin
        present(1'b0, TOKEN_BOUND, noise[5], count_floor);
      end else begin
        present(1'b1, TOKEN_BOUND, noise[5], count_floor);
      end
      #0.5;
      if (push !== 1'b0)
        fail("push raised by a token that is not an edge");
      tick(advance, token_kind, count_floor);
      if (advance)
        group_time += step;
    end
  endtask

  // an edge, held for some cycles first, with its expected flags
  task automatic edge_at(longint when, bit polarity, int held_cycles = 0);
    longint width;
    bit expect_long;
    bit expect_short;
    logic [1:0] expected;
    run_until(when);

    expect_long = 1'b0;
    expect_short = 1'b0;
    if (previous_valid && previous_polarity != polarity) begin
      width = when - previous_time;
      expect_long = width_max != 32'd0 && width > longint'(width_max);
      expect_short = width_min != 32'd0 && width < longint'(width_min);
    end
    expected = {expect_long, expect_short};

    for (int i = 0; i < held_cycles; i++) begin
      present(1'b0, TOKEN_EDGE, polarity, when);
      #0.5;
      if (push !== 1'b0)
        fail("push raised while advance is low");
      tick(1'b0, TOKEN_EDGE, when);
    end

    present(1'b1, TOKEN_EDGE, polarity, when);
    #0.5;
    if (push !== 1'b1) begin
      fail($sformatf("no push for the edge at %0d ps", when - ORIGIN_PS));
    end else if (push_width !== expected) begin
      fail($sformatf("edge at %0d ps, polarity %0d, %0d ps after the previous edge: flags long/short %b, expected %b",
                     when - ORIGIN_PS, polarity, when - previous_time, push_width, expected));
    end
    edges_checked++;
    flags_seen[expected]++;
    tick(1'b1, TOKEN_EDGE, when);
    previous_valid = 1'b1;
    previous_polarity = polarity;
    previous_time = when;
    last_edge_time = when;
    group_time += CORE_STEP_PS;
  endtask

  // restart marker with its anchor
  task automatic marker_at(longint anchor_ps);
    run_until(anchor_ps);
    present(1'b1, TOKEN_MARKER, 1'b0, anchor_ps);
    #0.5;
    if (push !== 1'b0)
      fail("push raised by a marker");
    tick(1'b1, TOKEN_MARKER, anchor_ps);
    mark_time = anchor_ps;
    previous_valid = 1'b0;
    group_time += CORE_STEP_PS;
  endtask

  task automatic limits(logic [31:0] minimum, logic [31:0] maximum);
    width_min = minimum;
    width_max = maximum;
  endtask

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    errors = 0;
    edges_checked = 0;
    flags_seen = '{default: 0};
    cycles = 0;
    noise = 32'h1234_5679;
    group_time = ORIGIN_PS;
    latest = ORIGIN_PS;
    bound_stage = ORIGIN_PS;
    last_edge_time = ORIGIN_PS;
    mark_time = ORIGIN_PS;
    previous_valid = 1'b0;
    previous_polarity = 1'b0;
    previous_time = 0;
    present(1'b0, TOKEN_NONE, 1'b0, 0);
    pin_bound = to_chip(ORIGIN_PS);
    limits(50_000, 200_000);
    case_name = "reset";
    repeat (4) tick(1'b0, TOKEN_NONE, 0);
    rst_n = 1'b1;
    marker_at(ORIGIN_PS + 40_000);

    // widths at the limits, across the 40-bit wrap
    case_name = "limits";
    edge_at(ORIGIN_PS + 1_000_000, 1'b1);
    edge_at(ORIGIN_PS + 1_049_999, 1'b0);
    edge_at(ORIGIN_PS + 1_099_999, 1'b1);
    edge_at(ORIGIN_PS + 1_150_000, 1'b0);
    edge_at(ORIGIN_PS + 1_200_001, 1'b1);
    edge_at(ORIGIN_PS + 1_400_000, 1'b0);
    edge_at(ORIGIN_PS + 1_600_001, 1'b1);
    edge_at(ORIGIN_PS + 1_800_000, 1'b0, 3);
    edge_at(ORIGIN_PS + 2_000_000, 1'b1);
    edge_at(ORIGIN_PS + 2_000_001, 1'b0);
    edge_at(ORIGIN_PS + 2_500_000, 1'b1, 2);
    edge_at(ORIGIN_PS + 2_500_001, 1'b0);
    edge_at(ORIGIN_PS + 2_500_002, 1'b0);

    // limits disabled
    case_name = "disabled";
    limits(0, 0);
    edge_at(ORIGIN_PS + 3_000_000, 1'b1);
    edge_at(ORIGIN_PS + 3_000_001, 1'b0);
    edge_at(ORIGIN_PS + 9_000_000, 1'b1);
    limits(50_000, 0);
    edge_at(ORIGIN_PS + 9_010_000, 1'b0);
    edge_at(ORIGIN_PS + 19_000_000, 1'b1);
    limits(0, 200_000);
    edge_at(ORIGIN_PS + 19_010_000, 1'b0);
    edge_at(ORIGIN_PS + 29_000_000, 1'b1);

    // 32-bit limits against 40-bit widths
    case_name = "32-bit limits";
    limits(32'hFFFF_FFFF, 32'hFFFF_FFFF);
    edge_at(ORIGIN_PS + 29_000_000 + 64'hFFFF_FFFE, 1'b0);
    edge_at(ORIGIN_PS + 29_000_000 + 64'h1_FFFF_FFFD, 1'b1);
    edge_at(ORIGIN_PS + 29_000_000 + 64'h2_FFFF_FFFD, 1'b0);
    edge_at(ORIGIN_PS + 29_000_000 + 64'h3_FFFF_FFFE, 1'b1);

    // same polarity
    case_name = "same polarity";
    limits(50_000, 200_000);
    edge_at(ORIGIN_PS + 20 * MS_PS + 100_000, 1'b1);
    edge_at(ORIGIN_PS + 20 * MS_PS + 130_000, 1'b1);
    edge_at(ORIGIN_PS + 20 * MS_PS + 170_000, 1'b0);
    edge_at(ORIGIN_PS + 20 * MS_PS + 170_010, 1'b0);
    edge_at(ORIGIN_PS + 20 * MS_PS + 600_000, 1'b0);
    edge_at(ORIGIN_PS + 20 * MS_PS + 600_001, 1'b1);

    // restart markers
    case_name = "marker";
    edge_at(ORIGIN_PS + 21 * MS_PS, 1'b0);
    marker_at(ORIGIN_PS + 21 * MS_PS + 10_000);
    edge_at(ORIGIN_PS + 21 * MS_PS + 20_000, 1'b1);
    edge_at(ORIGIN_PS + 21 * MS_PS + 30_000, 1'b0);
    edge_at(ORIGIN_PS + 21 * MS_PS + 40_000, 1'b0);
    marker_at(ORIGIN_PS + 21 * MS_PS + 50_000);
    marker_at(ORIGIN_PS + 21 * MS_PS + 100_000);
    edge_at(ORIGIN_PS + 21 * MS_PS + 110_000, 1'b1);
    edge_at(ORIGIN_PS + 21 * MS_PS + 500_000, 1'b0);

    // levels held past 2^38 ps, limits of 0.6 ms and 1 ms
    case_name = "1.1000 s high";
    limits(600_000_000, 1_000_000_000);
    edge_at(ORIGIN_PS + 22 * MS_PS, 1'b1);
    edge_at(previous_time + 1100 * MS_PS, 1'b0);

    case_name = "just under 2^38 ps";
    edge_at(previous_time + EXPIRY_PS - 1000, 1'b1);
    edge_at(previous_time + 700_000_000, 1'b0);

    case_name = "2^39 ps + 5 ns";
    edge_at(previous_time + (EXPIRY_PS << 1) + 5000, 1'b1);

    case_name = "exactly 2^40 ps";
    edge_at(previous_time + TIME_MODULUS, 1'b0);

    // levels past 2^40 ps, limits of 5 ns and 1 ms
    case_name = "2^40 ps + 1 ns";
    limits(5000, 1_000_000_000);
    edge_at(previous_time + 100_000, 1'b1);
    edge_at(previous_time + TIME_MODULUS + 1000, 1'b0);
    edge_at(previous_time + 3000, 1'b1);

    case_name = "2^40 ps + 1 ns, no maximum";
    limits(5000, 0);
    edge_at(previous_time + TIME_MODULUS + 1000, 1'b0);

    case_name = "old level, then a fresh edge";
    limits(600_000_000, 1_000_000_000);
    edge_at(previous_time + 6 * SECOND_PS / 10, 1'b0);
    edge_at(previous_time + 700_000_000, 1'b1);

    case_name = "old level, then a marker";
    limits(5000, 1_000_000_000);
    marker_at(previous_time + 9 * SECOND_PS / 10);
    edge_at(mark_time + 20_000, 1'b0);
    edge_at(previous_time + 1000, 1'b1);

    case_name = "reset";
    rst_n = 1'b0;
    tick(1'b0, TOKEN_NONE, 0);
    rst_n = 1'b1;
    previous_valid = 1'b0;
    edge_at(previous_time + 1000, 1'b0);
    edge_at(previous_time + 1000, 1'b1);

    // a bench that checked nothing fails too
    if (edges_checked < 40 || flags_seen[1] < 3 || flags_seen[2] < 8 || flags_seen[0] < 8) begin
      errors++;
      $display("ERROR: too few checks (%0d edges, %0d none, %0d short, %0d long)",
               edges_checked, flags_seen[0], flags_seen[1], flags_seen[2]);
    end

    $display("pulse_width_checker: %0d edges checked (%0d unflagged, %0d short, %0d long) in %0d cycles",
             edges_checked, flags_seen[0], flags_seen[1], flags_seen[2], cycles);
    if (errors == 0) begin
      $display("UNIT PASS pulse_width_checker");
      $finish;
    end else begin
      $fatal(1, "UNIT FAIL pulse_width_checker: %0d errors", errors);
    end
  end

endmodule
