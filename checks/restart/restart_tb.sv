// Stop and restart simulation of roubaix-tia, driven and observed at the chip's pins.
`timescale 1ns/1ps

module restart_tb;

  // pin timing
  localparam real CORE_HALF_NS = 3.636;
  localparam real CAPTURE_HALF_NS = 10.0;
  localparam real SPI_HALF_NS = 50.0;
  localparam real MIN_STOP_NS = 233.0;
  localparam real QUIET_NS = 3000.0;
  localparam real GATED_STOP_NS = 730.0;
  localparam real RECOVERY_STOP_NS = 5000.0;

  // specification figures
  localparam longint CHIP_STEP = 476625455;
  localparam longint CHIP_ORIGIN_CYCLE = 4;
  localparam longint PERIOD_FIXED = 64'h4E2000;
  localparam longint BIN_FIXED = 64'h013880;
  localparam longint TIME_MASK = (64'd1 << 40) - 1;
  localparam longint HALF_RANGE = 64'd1 << 39;
  localparam int RESTARTS = 50;
  localparam int BURST_EDGES = 256;
  localparam int CYCLE_BUDGET = 50000;
  localparam int MIN_STOP_CYCLES = 32;

  // front-end rule on starts
  localparam int RULE_STARTS = 4;
  localparam int RULE_CYCLES = 3000;
  localparam real RULE_NS = 2.0 * CORE_HALF_NS * real'(RULE_CYCLES + 5);
  localparam real OPENING_SPACING_NS = 1300.0;

  // Each group's starts follow the rule's pace, so the groups are set 1.4 us apart, longer than
  // most stops, to keep the others streaming through each stop.
  localparam real GROUP_STAGGER_NS = 1400.0;

  // A proposal on chip time is taken within about a core cycle of the start of the marker cycle.
  localparam longint ANCHOR_TOLERANCE_PS = 14545;

  // top and group registers
  localparam int CTRL = 'h001;
  localparam int STATUS = 'h002;
  localparam int CHIP_STEP_ADDRESS = 'h005;
  localparam int EDGE_COUNT = 'h006;
  localparam int RECORD_COUNT = 'h007;
  localparam int DROP_QUEUE = 'h008;
  localparam int DROP_BANK = 'h009;
  localparam int RESTART_COUNT = 'h00A;
  localparam int OFFSET = 'h010;
  localparam int GROUP_ANCHOR_LO = 'h00C;

  // run kinds
  localparam int MAIN = 0;
  localparam int AHEAD = 1;
  localparam int BACKLOG = 2;
  localparam int FINAL = 3;
  localparam int LAST = 4;
  localparam int LEAD = 5;
  localparam int INSIDE = 6;
  localparam int SECOND = 7;
  localparam int FLOOR = 8;

  // what the core clock must do in the stop after each kind of run
  localparam int GATE_FREE = 0;
  localparam int GATE_MUST = 1;
  localparam int GATE_NEVER = 2;

  // OFFSET of the run that puts one group ahead of chip time
  localparam longint AHEAD_PS = 2500000;

  // OFFSET of each group's drain sequence, a lead of the drift budget between two groups
  localparam longint LEAD_PS = 2000000;

  // chip pins
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [3:0]  cap_clk = '0;
  logic [7:0]  cap_data [4];
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         res_clk;
  wire [7:0]   res_data;
  wire         res_valid;
  wire [4:0]   scan_out;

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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(5'b0),
    .scan_out(scan_out)
  );

  // partition ports, the same names in RTL and netlist
  wire [3:0] clock_enable_probe = {dut.u_group3.core_clk_en, dut.u_group2.core_clk_en,
                                   dut.u_group1.core_clk_en, dut.u_group0.core_clk_en};
  wire [3:0] capture_reset_probe = {dut.u_group3.cap_rst_n, dut.u_group2.cap_rst_n,
                                    dut.u_group1.cap_rst_n, dut.u_group0.cap_rst_n};
  wire [3:0] edge_out_probe = {dut.u_group3.ev_valid, dut.u_group2.ev_valid,
                               dut.u_group1.ev_valid, dut.u_group0.ev_valid};

  // bookkeeping
  typedef struct {
    int      group;
    int      pin;
    int      run;
    int      cycle;
    bit      polarity;
    longint  offset;
    bit      may_drop;
    int      order;
    real     sent_ns;
  } sent_edge_t;

  typedef struct {
    int      kind;
    bit      started;
    longint  first_cycle;
    real     start_ns;
    longint  marker_cycle;
    real     marker_ns;
    longint  offset_ps;
    int      cycles;
    int      pending;
    int      old_pending;
    bit      anchor_known;
    longint  anchor;
    int      anchor_source;
    bit      register_read;
    longint  register_anchor;
    real     register_ns;
  } run_t;

  typedef struct {
    int      group;
    int      run;
    int      kind;
    int      gate_rule;
    bit      stop_high;
    int      run_cycles;
    longint  stop_cycle;
    real     stop_ns;
    longint  restart_cycle;
    real     length_ns;
    bit      gated;
    longint  gate_delay;
    bit      capture_reset_seen;
    bit      capture_reset_released;
    bit      final_stop;
  } stop_t;

  typedef struct {
    logic [63:0]  word;
    longint       cycle;
  } record_t;

  sent_edge_t  sent [$];
  int          run_list [$];
  int          run_start [4][RESTARTS+1];
  int          run_size [4][RESTARTS+1];
  record_t     records [$];
  run_t        runs [4][RESTARTS+1];
  stop_t       stops [256];
  int          stop_total = 0;
  int          open_stop [4] = '{-1, -1, -1, -1};
  int          pin_order [8] = '{default: 0};
  int          sent_count [4] = '{default: 0};
  int          out_count [4] = '{default: 0};
  int          run_end_count [4][RESTARTS+1];
  int          gated_prefix [4][$];
  longint      core_cycles = 0;
  int          errors = 0;
  bit          spi_busy = 1'b0;
  bit          spi_error = 1'b0;
  bit          drop_window = 1'b0;
  bit          burst_go = 1'b0;
  bit [3:0]    burst_ready = '0;
  bit [3:0]    group_done = '0;
  bit          offset_cleared = 1'b0;
  bit [3:0]    lead_offset_cleared = '0;
  bit [3:0]    floor_read_done = '0;
  bit [3:0]    extendable = '0;
  real         extendable_until [4];
  bit [3:0]    holding = '0;
  bit [3:0]    hold_wanted = '0;
  int          holder [4] = '{-1, -1, -1, -1};

  typedef struct {
    int      group;
    real     sampled_ns;
    longint  value;
  } offset_write_t;

  offset_write_t  offset_log [$];
  real            last_read_ns;
  int          lead_run [4];
  int          ahead_group;
  int          last_group;
  logic [31:0] chip_step_read;
  bit          chip_step_done = 1'b0;
  longint unsigned random_state [5];

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("RESTART ERROR at %0.0f ns: %s", $realtime, message);
  endfunction

  // random streams, one per group and one for the bench
  function automatic longint unsigned next_random(int stream);
    longint unsigned x = random_state[stream];
    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    random_state[stream] = x;
    return x * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(next_random(stream) % longint'(high - low + 1));
  endfunction

  function automatic bit chance(int stream, int per_mille);
    return random_range(stream, 0, 999) < per_mille;
  endfunction

  function automatic real random_ns(int stream, real low, real high);
    return low + (high - low) * real'(random_range(stream, 0, 100000)) / 100000.0;
  endfunction

  // core clock and cycle count
  initial forever #(CORE_HALF_NS) core_clk = ~core_clk;

  always @(posedge core_clk) begin
    if (rst_n)
      core_cycles++;
  end

  // Chip time is 0 from the fourth core_clk edge after rst_n rises, where core_cycles is 4, and
  // keeps 16 fraction bits.
  function automatic longint chip_time(longint cycle);
    if (cycle <= CHIP_ORIGIN_CYCLE)
      return 0;
    return ((cycle - CHIP_ORIGIN_CYCLE) * CHIP_STEP) >>> 16;
  endfunction

  // probes during each stop
  always @(posedge core_clk) begin
    for (int g = 0; g < 4; g++) begin
      if (open_stop[g] >= 0) begin
        if (!clock_enable_probe[g] && !stops[open_stop[g]].gated) begin
          stops[open_stop[g]].gated = 1'b1;
          stops[open_stop[g]].gate_delay = core_cycles - stops[open_stop[g]].stop_cycle;
        end
        if (!capture_reset_probe[g])
          stops[open_stop[g]].capture_reset_seen = 1'b1;
      end
    end
  end

  // Edges leaving each partition, and its gated cycles as a running count indexed by core cycle.
  // Both are sampled between clock edges.
  always @(negedge core_clk) begin
    if (rst_n) begin
      for (int g = 0; g < 4; g++) begin
        out_count[g] += int'(edge_out_probe[g]);
        if (gated_prefix[g].size() == 0)
          gated_prefix[g].push_back(0);
        while (longint'(gated_prefix[g].size()) <= core_cycles)
          gated_prefix[g].push_back(gated_prefix[g][gated_prefix[g].size() - 1] + int'(!clock_enable_probe[g]));
      end
    end
  end

  function automatic bit gated_between(int g, longint first, longint last);
    longint top = longint'(gated_prefix[g].size()) - 1;
    if (first < 0)
      first = 0;
    if (last > top)
      last = top;
    if (last <= first)
      return 1'b0;
    return gated_prefix[g][last] != gated_prefix[g][first];
  endfunction

  // result port
  logic [63:0]  record_shift = '0;
  int           record_bytes = 0;

  always @(posedge res_clk) begin
    if (res_valid && core_cycles > 8) begin
      record_shift = {record_shift[55:0], res_data};
      record_bytes++;
      if (record_bytes == 8) begin
        records.push_back('{word: record_shift, cycle: core_cycles});
        record_bytes = 0;
      end
    end
  end

  // SPI
  // Frames of several threads take turns.
  task automatic spi_frame(input bit write, input int address, input logic [31:0] write_data,
                           output logic [31:0] read_data);
    logic [63:0]  frame_out;
    logic [63:0]  frame_in;
    real          sampled_ns;
    real          read_ns;

    while (spi_busy)
      @(negedge core_clk);
    spi_busy = 1'b1;
    frame_out = {write, 2'b00, address[12:0], 8'h00, write_data, 8'h00};
    spi_cs_n = 1'b0;
    #(2 * SPI_HALF_NS);
    for (int i = 63; i >= 0; i--) begin
      spi_mosi = frame_out[i];
      #(SPI_HALF_NS);
      spi_sclk = 1'b1;
      frame_in[i] = spi_miso;
      if (i == 8)
        sampled_ns = $realtime;
      if (i == 48)
        read_ns = $realtime;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * SPI_HALF_NS);
    spi_busy = 1'b0;

    read_data = frame_in[39:8];
    last_read_ns = read_ns;
    spi_error = frame_in[7:0] != 8'b1010_0000;
    if (write && address >= OFFSET && address < OFFSET + 4)
      offset_log.push_back('{group: address - OFFSET, sampled_ns: sampled_ns,
                             value: longint'(signed'(write_data))});
    if (spi_error)
      fail($sformatf("SPI status %08b at address 0x%04h", frame_in[7:0], address));
  endtask

  task automatic spi_write(input int address, input logic [31:0] value);
    logic [31:0] unused;
    spi_frame(1'b1, address, value, unused);
  endtask

  task automatic spi_read(input int address, output logic [31:0] value);
    spi_frame(1'b0, address, 32'h0, value);
  endtask

  function automatic int group_address(int g, int register);
    return 'h1000 | (g << 10) | register;
  endfunction

  // capture words
  function automatic logic [7:0] idle_word(int g);
    return {1'b0, 7'(next_random(g))};
  endfunction

  function automatic logic [7:0] edge_word(int g, int pin, int r, int cycle);
    sent_edge_t  e;
    int          fine = random_range(g, 0, 63);

    e.group = g;
    e.pin = pin;
    e.run = r;
    e.cycle = cycle;
    e.polarity = chance(g, 500);
    e.offset = (longint'(cycle - 3) * PERIOD_FIXED + longint'(fine) * BIN_FIXED) >>> 8;
    e.may_drop = drop_window;
    e.order = pin_order[2 * g + pin];
    e.sent_ns = $realtime;
    pin_order[2 * g + pin]++;
    sent_count[g]++;
    sent.push_back(e);
    return {1'b1, e.polarity, 6'(fine)};
  endfunction

  function automatic real launch_delay(int g);
    return random_ns(g, 1.0, 4.5);
  endfunction

  // The first rising edge of a run ends its stop. The edges still inside the partition then are
  // those of a restart inside a drain.
  function automatic void note_start(int g, int r);
    runs[g][r].started = 1'b1;
    runs[g][r].first_cycle = core_cycles;
    runs[g][r].start_ns = $realtime;
    runs[g][r].pending = sent_count[g] - out_count[g];
    runs[g][r].old_pending = r >= 2 ? run_end_count[g][r - 2] - out_count[g] : 0;
    if (open_stop[g] >= 0) begin
      stops[open_stop[g]].restart_cycle = core_cycles;
      stops[open_stop[g]].length_ns = $realtime - stops[open_stop[g]].stop_ns;
      stops[open_stop[g]].capture_reset_released = capture_reset_probe[g];
      open_stop[g] = -1;
    end
  endfunction

  task automatic capture_cycle(int g, int r, int cycle, bit [1:0] edges);
    logic [7:0]  word0;
    logic [7:0]  word1;
    real         delay;

    word0 = edges[0] ? edge_word(g, 0, r, cycle) : idle_word(g);
    word1 = edges[1] ? edge_word(g, 1, r, cycle) : idle_word(g);
    if (cycle == 1)
      note_start(g, r);
    if (cycle == 3) begin
      runs[g][r].marker_cycle = core_cycles;
      runs[g][r].marker_ns = $realtime;
    end
    runs[g][r].cycles = cycle;

    cap_clk[g] = 1'b1;
    delay = launch_delay(g);
    #(delay);
    cap_data[g] = word0;
    #(CAPTURE_HALF_NS - delay);

    cap_clk[g] = 1'b0;
    delay = launch_delay(g);
    #(delay);
    cap_data[g] = word1;
    #(CAPTURE_HALF_NS - delay);
  endtask

  // last cycle of a run that stops with the clock high
  task automatic rising_edge_only(int g, int r, int cycle);
    real delay;

    runs[g][r].cycles = cycle;
    cap_clk[g] = 1'b1;
    delay = launch_delay(g);
    #(delay);
    cap_data[g] = idle_word(g);
    #(CAPTURE_HALF_NS - delay);
  endtask

  function automatic int gate_rule(int kind);
    case (kind)
      AHEAD, FINAL, LEAD, INSIDE, SECOND: return GATE_NEVER;
      BACKLOG, FLOOR: return GATE_MUST;
      default: return GATE_FREE;
    endcase
  endfunction

  // the stop is timed from the last clock edge to the next one
  task automatic stop_clock(int g, int r, real length_ns, bit final_stop);
    int s = stop_total;

    stop_total++;
    stops[s].group = g;
    stops[s].run = r;
    stops[s].kind = runs[g][r].kind;
    stops[s].gate_rule = gate_rule(runs[g][r].kind);
    stops[s].stop_high = cap_clk[g];
    stops[s].run_cycles = runs[g][r].cycles;
    stops[s].stop_cycle = core_cycles;
    stops[s].stop_ns = $realtime - CAPTURE_HALF_NS;
    stops[s].length_ns = length_ns;
    stops[s].final_stop = final_stop;
    run_end_count[g][r] = sent_count[g];
    open_stop[g] = s;
    if (final_stop)
      return;

    #(length_ns - CAPTURE_HALF_NS);
    if (cap_clk[g]) begin
      cap_clk[g] = 1'b0;
      #(CAPTURE_HALF_NS);
    end
  endtask

  // front-end rule
  // A group starts at most four times within any 3,000 core cycles, so start r comes no earlier
  // than start r - 4 plus that (and a margin of 5 cycles). The first four starts are spaced
  // closer than a quarter of it, which shortens the whole schedule.
  real group_first_ns [4];

  function automatic real earliest_start(int g, int r);
    if (r < RULE_STARTS)
      return group_first_ns[g] + real'(r) * OPENING_SPACING_NS;
    return runs[g][r - RULE_STARTS].start_ns + RULE_NS;
  endfunction

  // A stop of at least length_ns that ends no earlier than earliest_ns.
  task automatic stop_until(int g, int r, real length_ns, real earliest_ns);
    real needed_ns = earliest_ns - $realtime + CAPTURE_HALF_NS;
    stop_clock(g, r, needed_ns > length_ns ? needed_ns : length_ns, 1'b0);
  endtask

  // Most stops are long enough for the group to drain and its clock to be gated, while leaving
  // at least 16 capture cycles of the slot to the run. The rest are as short as allowed.
  function automatic real stop_length(int g, real slot_ns);
    real longest = slot_ns - 17.0 * 2.0 * CAPTURE_HALF_NS;
    if (longest > 1200.0)
      longest = 1200.0;
    if (chance(g, 300) || longest < GATED_STOP_NS)
      return random_ns(g, MIN_STOP_NS, MIN_STOP_NS + 3.0);
    return random_ns(g, GATED_STOP_NS, longest);
  endfunction

  function automatic real short_stop(int g);
    return random_ns(g, MIN_STOP_NS, MIN_STOP_NS + 3.0);
  endfunction

  // runs
  // A run has edges on both pins in cycle 5 and on pin 0 in cycle 6, and none in its first four
  // or last four cycles. Some runs add a run of four edges over two cycles, or three edges as late
  // as the front end may send them before a stop. A main run that another group has asked to
  // hold its edges back keeps running, quiet, until the request ends.
  task automatic main_run(int g, int r, int cycles, bit stop_high, bit may_hold = 1'b0,
                         bit take_hold = 1'b0);
    int  four_at = -1;
    bit  late_three = chance(g, 200);
    int  c;

    if (chance(g, 200))
      four_at = random_range(g, 7, cycles - 7);
    for (c = 1; c <= cycles - 4; c++) begin
      bit [1:0] edges = '0;
      if (c == 5)
        edges = 2'b11;
      else if (c == 6)
        edges = 2'b01;
      else if (c > 6) begin
        extendable[g] = may_hold;
        extendable_until[g] = $realtime + real'(cycles - 4 - c) * 2.0 * CAPTURE_HALF_NS;
        if (c == four_at || c == four_at + 1)
          edges = 2'b11;
        else if (late_three && c == cycles - 5)
          edges = 2'b11;
        else if (late_three && c == cycles - 4)
          edges = 2'b01;
        else
          edges = {chance(g, 1), chance(g, 1)};
      end
      capture_cycle(g, r, c, edges);
    end
    while (may_hold && holding[g]) begin
      capture_cycle(g, r, c, 2'b00);
      c++;
    end
    extendable[g] = 1'b0;
    if (take_hold)
      take_holder(g, r, c);
    run_tail(g, r, c, stop_high);
  endtask

  // A group that leads the others keeps its edges queued only while another group has a bound
  // below them, and with no bound left its edges are released at once and become the next
  // proposal of every group that restarts. So through its drain sequence it asks a running main
  // run of another group to hold, and hands the request on to whichever main run goes on longest,
  // so that a holder rarely has to run past its planned end.
  task automatic take_holder(input int g, input int r, inout int c);
    holder[g] = -1;
    for (int i = 0; i < 2000 && holder[g] < 0; i++) begin
      for (int k = 1; k < 4; k++) begin
        int h = (g + k) % 4;
        if (extendable[h] && (holder[g] < 0 || extendable_until[h] > extendable_until[holder[g]]))
          holder[g] = h;
      end
      if (holder[g] < 0) begin
        capture_cycle(g, r, c, 2'b00);
        c++;
      end
    end
    if (holder[g] >= 0) begin
      holding[holder[g]] = 1'b1;
      hold_wanted[g] = 1'b1;
      fork
        hold_relay(g);
      join_none
    end
  endtask

  task automatic hold_relay(int g);
    while (hold_wanted[g]) begin
      for (int k = 1; k < 4; k++) begin
        int h = (g + k) % 4;
        if (h != holder[g] && extendable[h] && !holding[h]
            && extendable_until[h] > extendable_until[holder[g]] + 200.0
            && extendable_until[h] > $realtime + 200.0) begin
          holding[h] = 1'b1;
          holding[holder[g]] = 1'b0;
          holder[g] = h;
        end
      end
      @(negedge core_clk);
    end
    holding[holder[g]] = 1'b0;
    holder[g] = -1;
  endtask

  // The holder is let go once the fourth run of the sequence has started.
  task automatic release_holder(int g);
    #(7.0 * 2.0 * CAPTURE_HALF_NS);
    hold_wanted[g] = 1'b0;
  endtask

  // A dense tail puts edges on both pins in each of the ten cycles before the last four, so that
  // the lead keeps them queued across the stop.
  task automatic dense_tail(input int g, input int r, inout int c, input bit stop_high);
    for (int i = 0; i < 10; i++) begin
      capture_cycle(g, r, c, 2'b11);
      c++;
    end
    run_tail(g, r, c, stop_high);
  endtask

  // The first run starts the write that clears OFFSET, so that the data bit is sampled 5.7 us
  // later, after the third start's proposal.
  task automatic lead_run_body(int g, int r, int cycles);
    int c;

    fork
      begin
        #100;
        spi_write(OFFSET + g, 32'h0);
        lead_offset_cleared[g] = 1'b1;
      end
    join_none
    run_head(g, r, c);
    for (; c <= cycles - 14; c++)
      capture_cycle(g, r, c, {chance(g, 1), chance(g, 1)});
    dense_tail(g, r, c, chance(g, 500));
  endtask

  // The third run lasts until the write that clears OFFSET has been sampled.
  task automatic second_run(int g, int r);
    int c;

    run_head(g, r, c);
    while (!lead_offset_cleared[g]) begin
      capture_cycle(g, r, c, {chance(g, 1), chance(g, 1)});
      c++;
    end
    dense_tail(g, r, c, chance(g, 500));
  endtask

  // An OFFSET write whose data bit is sampled at sample_ns. The data bit is the 56th of the
  // frame, 5.7 us after its start.
  task automatic timed_offset_write(int g, longint value, real sample_ns);
    real wait_ns = sample_ns - 5700.0 - $realtime;
    if (wait_ns > 0.0)
      #(wait_ns);
    spi_write(OFFSET + g, 32'(value));
  endtask

  // head of a run whose length is set by events
  task automatic run_head(input int g, input int r, output int c);
    for (c = 1; c <= 6; c++)
      capture_cycle(g, r, c, c == 5 ? 2'b11 : (c == 6 ? 2'b01 : 2'b00));
  endtask

  task automatic run_tail(input int g, input int r, inout int c, input bit stop_high);
    for (int i = 0; i < 4; i++) begin
      if (i == 3 && stop_high)
        rising_edge_only(g, r, c);
      else
        capture_cycle(g, r, c, 2'b00);
      c++;
    end
  endtask

  // The group's anchor proposal includes OFFSET, which is cleared during the run, so its time
  // runs 2.5 us ahead of chip time. Once the result port has caught up, its pin 0 bursts 256
  // edges, which wait in the FIFO behind the other groups, and the clock stops for 32 core cycles.
  // A bank of 256 records fills while the other is sent, so the burst must find both nearly
  // empty.
  task automatic ahead_run(int g, int r);
    int c;

    run_head(g, r, c);
    while (!offset_cleared || (sent.size() - records.size() > 2 && c < 2000)) begin
      capture_cycle(g, r, c, 2'b00);
      c++;
    end
    for (int i = 0; i < BURST_EDGES; i++) begin
      capture_cycle(g, r, c, {chance(g, 20), 1'b1});
      c++;
    end
    run_tail(g, r, c, chance(g, 500));
  endtask

  task automatic short_run(int g, int r, int body);
    int c;

    run_head(g, r, c);
    for (int i = 0; i < body; i++) begin
      capture_cycle(g, r, c, {chance(g, 50), chance(g, 50)});
      c++;
    end
    run_tail(g, r, c, chance(g, 500));
  endtask

  // The floor run's anchor is settled once the second run's edges have left, and is read before
  // the next start.
  task automatic read_floor_anchor(int g, int r);
    logic [31:0] value;

    #2500;
    spi_read(group_address(g, GROUP_ANCHOR_LO), value);
    runs[g][r].register_read = !spi_error;
    runs[g][r].register_anchor = longint'(value);
    runs[g][r].register_ns = last_read_ns;
    floor_read_done[g] = 1'b1;
  endtask

  // Every group waits here, sending nothing, until all eight pins can burst together. Then the
  // other groups stream at the full rate for 50 more cycles, while the last group stops for 32
  // core cycles with its FIFOs still full and restarts.
  task automatic final_run(int g, int r, bit restart_after);
    int c;

    run_head(g, r, c);
    burst_ready[g] = 1'b1;
    while (!burst_go) begin
      capture_cycle(g, r, c, 2'b00);
      c++;
    end
    for (int i = 0; i < BURST_EDGES; i++) begin
      capture_cycle(g, r, c, 2'b11);
      c++;
    end
    if (!restart_after) begin
      for (int i = 0; i < 50; i++) begin
        capture_cycle(g, r, c, 2'b11);
        c++;
      end
    end
    run_tail(g, r, c, chance(g, 500));
  endtask

  // cycles that end a run at end_ns, with the parity of r + g, so that half the stops follow an
  // odd number of capture cycles
  function automatic int cycles_until(int g, int r, real end_ns, int low, int high);
    int cycles = $rtoi((end_ns - $realtime) / (2.0 * CAPTURE_HALF_NS));
    if (cycles > high)
      cycles = high;
    if (cycles % 2 != (r + g) % 2)
      cycles--;
    if (cycles < low)
      cycles = low + int'((low + r + g) % 2 != 0);
    return cycles;
  endfunction

  // one group's schedule
  // Each start waits for the front-end rule. The first four starts are 1.3 us apart, so every
  // group keeps that pattern, three short runs and one of about 18 us, and each run's length is
  // drawn so that it ends at the next start that the rule allows. A run that outlasts its slot
  // delays that start and every fourth one after it, so the sequences below only delay starts
  // that begin a long run, which takes up the delay.
  //
  // The drain sequence begins after a long run, which writes OFFSET for a lead of LEAD_PS. The
  // next two starts come while the first run's edges still wait in the FIFOs. OFFSET is cleared
  // during the third run, and the fourth start comes inside its drain, where the floor sets the
  // anchor. The ahead sequence times its OFFSET writes from the long run before it, so that only
  // its own run carries the 2.5 us lead.
  task automatic group_thread(int g);
    int ahead_run_index = RESTARTS - 8;

    group_first_ns[g] = $realtime;
    for (int r = 0; r <= RESTARTS; r++) begin
      real  length_ns;
      real  end_ns;
      real  next_ns;
      int   cycles;
      bit   may_hold = 1'b1;

      next_ns = earliest_start(g, r + 1);
      runs[g][r].kind = MAIN;
      if (g == ahead_group && r == ahead_run_index) begin
        runs[g][r].kind = AHEAD;
        runs[g][r].offset_ps = AHEAD_PS;
        ahead_run(g, r);
        stop_until(g, r, short_stop(g), next_ns);
      end else if (g == ahead_group && r == ahead_run_index + 1) begin
        runs[g][r].kind = BACKLOG;
        short_run(g, r, 20);
        fork
          read_backlog_anchor(g, r);
        join_none
        stop_until(g, r, 5000.0, next_ns);
      end else if (g == last_group && r == RESTARTS - 1) begin
        runs[g][r].kind = FINAL;
        final_run(g, r, 1'b1);
        stop_until(g, r, short_stop(g), next_ns);
      end else if (g == last_group && r == RESTARTS) begin
        runs[g][r].kind = LAST;
        short_run(g, r, 16);
        stop_clock(g, r, 0.0, 1'b1);
      end else if (r == RESTARTS) begin
        runs[g][r].kind = FINAL;
        final_run(g, r, 1'b0);
        stop_clock(g, r, 0.0, 1'b1);
      end else if (r == lead_run[g]) begin
        // The next two starts follow after stops of 32 core cycles and a run of 20 capture
        // cycles, so this run lasts until both are allowed.
        runs[g][r].kind = LEAD;
        runs[g][r].offset_ps = LEAD_PS;
        end_ns = next_ns - MIN_STOP_NS - 13.0;
        if (earliest_start(g, r + 2) - 2.0 * MIN_STOP_NS - 446.0 > end_ns)
          end_ns = earliest_start(g, r + 2) - 2.0 * MIN_STOP_NS - 446.0;
        cycles = cycles_until(g, r, end_ns, 40, 1500);
        lead_run_body(g, r, cycles);
        stop_until(g, r, short_stop(g), next_ns);
      end else if (r == lead_run[g] + 1) begin
        runs[g][r].kind = INSIDE;
        runs[g][r].offset_ps = LEAD_PS;
        short_run(g, r, 10);
        stop_until(g, r, short_stop(g), next_ns);
      end else if (r == lead_run[g] + 2) begin
        runs[g][r].kind = SECOND;
        runs[g][r].offset_ps = LEAD_PS;
        second_run(g, r);
        stop_until(g, r, short_stop(g), next_ns);
      end else if (r == lead_run[g] + 3) begin
        runs[g][r].kind = FLOOR;
        length_ns = stop_length(g, 1.0e9);
        if (length_ns < RECOVERY_STOP_NS)
          length_ns = RECOVERY_STOP_NS;
        cycles = cycles_until(g, r, next_ns - length_ns, 16, 1500);
        fork
          release_holder(g);
          read_floor_anchor(g, r);
        join_none
        main_run(g, r, cycles, chance(g, 500));
        stop_until(g, r, length_ns, next_ns);
        while (!floor_read_done[g])
          @(negedge core_clk);
      end else begin
        // OFFSET writes of the sequences
        if (r == lead_run[g] - 1) begin
          fork
            begin
              #200;
              spi_write(OFFSET + g, 32'(LEAD_PS));
            end
          join_none
          may_hold = 1'b0;
        end
        if (g == ahead_group && r == ahead_run_index - 3) begin
          fork
            begin
              timed_offset_write(g, AHEAD_PS, earliest_start(g, r + 2) + 400.0);
              spi_write(OFFSET + g, 32'h0);
              offset_cleared = 1'b1;
            end
          join_none
        end
        if (g == ahead_group && r >= ahead_run_index - 3)
          may_hold = 1'b0;

        length_ns = stop_length(g, next_ns - $realtime);
        end_ns = next_ns - length_ns;
        if (length_ns >= GATED_STOP_NS && next_ns - $realtime > 3000.0)
          end_ns = $realtime + (end_ns - $realtime) * random_ns(g, 0.6, 1.0);
        cycles = cycles_until(g, r, end_ns, 16, 1500);
        main_run(g, r, cycles, chance(g, 500), may_hold, r == lead_run[g] - 1);
        stop_until(g, r, length_ns, next_ns);
      end
    end
    group_done[g] = 1'b1;
  endtask

  // The anchor of the backlog run is settled once pin 0 has worked through its FIFO, about
  // 1.6 us into the stop that follows, so it is read during that stop.
  task automatic read_backlog_anchor(int g, int r);
    logic [31:0] value;

    #1500;
    spi_read(group_address(g, GROUP_ANCHOR_LO), value);
    runs[g][r].register_read = !spi_error;
    runs[g][r].register_anchor = longint'(value);
    runs[g][r].register_ns = last_read_ns;
  endtask

  // scoreboard
  function automatic bit time_before(longint a, longint b);
    longint d = (b - a) & TIME_MASK;
    return d != 0 && d < HALF_RANGE;
  endfunction

  // key (time, group, pin) of a record word
  function automatic bit key_before(logic [63:0] a, logic [63:0] b);
    if (a[39:0] != b[39:0])
      return time_before(longint'(a[39:0]), longint'(b[39:0]));
    return a[61:59] < b[61:59];
  endfunction

  // edges of each run, as one list ordered by group and run
  task automatic index_runs();
    int  next [4][RESTARTS+1];
    int  total = 0;

    for (int g = 0; g < 4; g++)
      for (int r = 0; r <= RESTARTS; r++)
        run_size[g][r] = 0;
    foreach (sent[e])
      run_size[sent[e].group][sent[e].run]++;
    for (int g = 0; g < 4; g++) begin
      for (int r = 0; r <= RESTARTS; r++) begin
        run_start[g][r] = total;
        next[g][r] = total;
        total += run_size[g][r];
      end
    end
    run_list.delete();
    for (int i = 0; i < total; i++)
      run_list.push_back(0);
    foreach (sent[e]) begin
      run_list[next[sent[e].group][sent[e].run]] = e;
      next[sent[e].group][sent[e].run]++;
    end
  endtask

  function automatic int run_edge(int g, int r, int j);
    return run_list[run_start[g][r] + j];
  endfunction

  // Each run's anchor is the value that puts the most received edges of its group on the
  // formula. Runs are settled in order of that count, and the records that a settled run explains
  // vote no more, so the dense bursts cannot lend a short run a false anchor.
  int  group_records [4][$];
  bit  record_used [$];

  task automatic best_anchor(input int g, input int r, output longint best, output int best_votes);
    int      votes [longint];
    longint  low = chip_time(runs[g][r].first_cycle - 1) + runs[g][r].offset_ps - 50000;
    longint  high = chip_time(runs[g][r].marker_cycle) + runs[g][r].offset_ps + 6000000;
    longint  nominal = chip_time(runs[g][r].marker_cycle) + runs[g][r].offset_ps;
    longint  distance;

    votes.delete();
    best = 0;
    best_votes = 0;
    foreach (group_records[g][k]) begin
      int           i = group_records[g][k];
      logic [63:0]  word = records[i].word;
      longint       t = longint'(word[39:0]);
      if (record_used[i] || t < low)
        continue;
      for (int j = 0; j < run_size[g][r]; j++) begin
        int      e = run_edge(g, r, j);
        longint  candidate;
        if (sent[e].pin != int'(word[59]) || sent[e].polarity != word[58])
          continue;
        candidate = t - sent[e].offset;
        if (candidate < low || candidate > high)
          continue;
        if (votes.exists(candidate))
          votes[candidate]++;
        else
          votes[candidate] = 1;
      end
    end
    foreach (votes[candidate]) begin
      longint d = candidate > nominal ? candidate - nominal : nominal - candidate;
      if (votes[candidate] > best_votes || (votes[candidate] == best_votes && d < distance)) begin
        best_votes = votes[candidate];
        best = candidate;
        distance = d;
      end
    end
  endtask

  task automatic settle_run(int g, int r, longint anchor);
    bit  expected [longint];

    runs[g][r].anchor_known = 1'b1;
    runs[g][r].anchor = anchor;
    for (int j = 0; j < run_size[g][r]; j++) begin
      int e = run_edge(g, r, j);
      expected[(longint'(sent[e].pin) << 40) | ((anchor + sent[e].offset) & TIME_MASK)] = 1'b1;
    end
    foreach (group_records[g][k]) begin
      int  i = group_records[g][k];
      if (expected.exists((longint'(records[i].word[59]) << 40) | longint'(records[i].word[39:0])))
        record_used[i] = 1'b1;
    end
  endtask

  task automatic find_anchors();
    int      score [4][RESTARTS+1];
    longint  anchor [4][RESTARTS+1];
    bit      open [4][RESTARTS+1];

    record_used.delete();
    foreach (records[i]) begin
      record_used.push_back(1'b0);
      if (records[i].word[63:62] == 2'd2)
        group_records[records[i].word[61:60]].push_back(i);
    end
    for (int g = 0; g < 4; g++) begin
      for (int r = 0; r <= RESTARTS; r++) begin
        open[g][r] = runs[g][r].started && run_size[g][r] > 0;
        if (open[g][r])
          best_anchor(g, r, anchor[g][r], score[g][r]);
      end
    end

    // lazy greedy: a run is settled once its fresh count still leads every stale one
    forever begin
      int      top_g = -1;
      int      top_r = -1;
      int      fresh;
      longint  fresh_anchor;
      for (int g = 0; g < 4; g++) begin
        for (int r = 0; r <= RESTARTS; r++) begin
          if (open[g][r] && (top_g < 0 || score[g][r] > score[top_g][top_r])) begin
            top_g = g;
            top_r = r;
          end
        end
      end
      if (top_g < 0 || score[top_g][top_r] == 0)
        break;
      best_anchor(top_g, top_r, fresh_anchor, fresh);
      if (fresh == score[top_g][top_r]) begin
        settle_run(top_g, top_r, fresh_anchor);
        open[top_g][top_r] = 1'b0;
      end else begin
        score[top_g][top_r] = fresh;
        anchor[top_g][top_r] = fresh_anchor;
      end
    end
  endtask

  // results
  int  lost = 0;
  int  duplicated = 0;
  int  misordered = 0;
  int  unexpected = 0;
  int  dropped_seen = 0;
  int  worst_restart = 0;
  int  unmeasured_restarts = 0;
  int  anchor_errors = 0;
  int  gate_errors = 0;
  int  reset_errors = 0;
  int  rule_errors = 0;
  int  on_chip_time = 0;
  int  on_floor = 0;
  int  on_earlier_edge = 0;
  longint  lowest_lead = 0;
  longint  highest_lead = 0;
  bit      lead_seen = 1'b0;
  logic [31:0]  final_edges;
  logic [31:0]  final_records;
  logic [31:0]  final_drop_queue;
  logic [31:0]  final_drop_bank;
  logic [31:0]  final_restarts;
  logic [31:0]  final_status;

  // results per group
  int      group_stops [4] = '{default: 0};
  int      group_dropped [4] = '{default: 0};
  int      group_lost [4] = '{default: 0};
  int      group_duplicated [4] = '{default: 0};
  int      group_misordered [4] = '{default: 0};
  int      group_unmatched [4] = '{default: 0};
  int      group_released [4] = '{default: 0};
  int      group_worst_restart [4] = '{default: 0};
  int      group_measured [4] = '{default: 0};
  int      group_unmeasured [4] = '{default: 0};
  longint  group_time_error [4] = '{default: 0};
  int      stray_records = 0;

  // latest time of a run's edges, once its anchor is known
  function automatic bit last_edge_time(int g, int r, output longint latest);
    bit any = 1'b0;
    latest = 0;
    if (!runs[g][r].anchor_known)
      return 1'b0;
    for (int j = 0; j < run_size[g][r]; j++) begin
      longint t = (runs[g][r].anchor + sent[run_edge(g, r, j)].offset) & TIME_MASK;
      if (!any || time_before(latest, t))
        latest = t;
      any = 1'b1;
    end
    return any;
  endfunction

  task automatic score();
    int      matched [$];
    int      edge_of_key [longint];
    int      last_order [8] = '{default: -1};
    longint  previous_last [4];
    bit      previous_known [4];
    real     edge_after [longint];

    // OFFSET in effect at each proposal, from the times at which the writes were sampled
    for (int g = 0; g < 4; g++) begin
      for (int r = 0; r <= RESTARTS; r++) begin
        longint value = 0;
        if (!runs[g][r].started)
          continue;
        foreach (offset_log[i]) begin
          if (offset_log[i].group != g)
            continue;
          if (offset_log[i].sampled_ns + 150.0 < runs[g][r].start_ns - 20.0) begin
            value = offset_log[i].value;
          end else if (offset_log[i].sampled_ns < runs[g][r].marker_ns + 60.0) begin
            rule_errors++;
            fail($sformatf("bench: OFFSET of group %0d written during the proposal of run %0d", g, r));
          end
        end
        if (value != runs[g][r].offset_ps) begin
          rule_errors++;
          fail($sformatf("bench: group %0d run %0d proposed with OFFSET %0d, %0d planned", g, r, value,
                         runs[g][r].offset_ps));
          runs[g][r].offset_ps = value;
        end
      end
    end

    index_runs();
    find_anchors();

    // registers read back over SPI
    for (int g = 0; g < 4; g++) begin
      for (int r = 0; r <= RESTARTS; r++) begin
        if (!runs[g][r].register_read)
          continue;
        if (r < RESTARTS && runs[g][r + 1].started && runs[g][r].register_ns > runs[g][r + 1].start_ns) begin
          rule_errors++;
          fail($sformatf("bench: ANCHOR of group %0d run %0d read after the next start", g, r));
          continue;
        end
        if (!runs[g][r].anchor_known) begin
          runs[g][r].anchor_known = 1'b1;
          runs[g][r].anchor = runs[g][r].register_anchor;
        end else if ((runs[g][r].anchor & 64'hFFFF_FFFF) != runs[g][r].register_anchor) begin
          anchor_errors++;
          fail($sformatf("group %0d run %0d: ANCHOR reads %0d, the edges give %0d", g, r,
                         runs[g][r].register_anchor, runs[g][r].anchor));
        end
      end
    end

    // expected time of every edge
    foreach (sent[e]) begin
      longint key;
      matched.push_back(-1);
      if (!runs[sent[e].group][sent[e].run].anchor_known)
        continue;
      key = (longint'(2 * sent[e].group + sent[e].pin) << 40)
          | ((runs[sent[e].group][sent[e].run].anchor + sent[e].offset) & TIME_MASK);
      if (edge_of_key.exists(key))
        fail($sformatf("two edges of pin %0d expected at one time", 2 * sent[e].group + sent[e].pin));
      edge_of_key[key] = e;
    end

    // records in release order
    foreach (records[i]) begin
      logic [63:0]  word = records[i].word;
      longint       key = (longint'(word[61:59]) << 40) | longint'(word[39:0]);
      bit           in_order = 1'b1;
      int           e;
      int           g;
      longint       error;

      if (word[63:62] != 2'd2 || word[57:40] != '0) begin
        unexpected++;
        stray_records++;
        fail($sformatf("record %0d is not a plain trace record: %016h", i, word));
        continue;
      end
      if (i > 0 && !key_before(records[i - 1].word, word))
        in_order = 1'b0;
      if (!edge_of_key.exists(key)) begin
        unexpected++;
        group_unmatched[word[61:60]]++;
        fail($sformatf("record %0d: no edge of pin %0d is due at %0d ps", i, word[61:59], word[39:0]));
        if (!in_order) begin
          misordered++;
          group_misordered[word[61:60]]++;
        end
        continue;
      end
      e = edge_of_key[key];
      g = sent[e].group;

      // time error against the edge's expected time, on the 40-bit circle
      error = (longint'(word[39:0]) - ((runs[g][sent[e].run].anchor + sent[e].offset) & TIME_MASK)) & TIME_MASK;
      if (error >= HALF_RANGE)
        error = (longint'(1) << 40) - error;
      if (error > group_time_error[g])
        group_time_error[g] = error;
      group_released[g]++;

      if (matched[e] >= 0) begin
        duplicated++;
        group_duplicated[g]++;
        fail($sformatf("record %0d repeats record %0d (pin %0d at %0d ps)", i, matched[e],
                       word[61:59], word[39:0]));
        continue;
      end
      matched[e] = i;
      if (sent[e].polarity != word[58]) begin
        unexpected++;
        fail($sformatf("record %0d: polarity of pin %0d at %0d ps", i, word[61:59], word[39:0]));
      end
      if (sent[e].order < last_order[word[61:59]])
        in_order = 1'b0;
      else
        last_order[word[61:59]] = sent[e].order;
      if (!in_order) begin
        misordered++;
        group_misordered[g]++;
        fail($sformatf("record %0d (pin %0d at %0d ps) out of order", i, word[61:59], word[39:0]));
      end
    end

    // edges never seen
    foreach (sent[e]) begin
      if (matched[e] >= 0)
        continue;
      if (sent[e].may_drop) begin
        dropped_seen++;
        group_dropped[sent[e].group]++;
      end else begin
        lost++;
        group_lost[sent[e].group]++;
        fail($sformatf("edge lost: group %0d pin %0d run %0d cycle %0d", sent[e].group, sent[e].pin,
                       sent[e].run, sent[e].cycle));
      end
    end

    // counts read back over SPI
    if (final_edges != 32'(sent.size())) begin
      fail($sformatf("EDGE_COUNT %0d, %0d edges sent", final_edges, sent.size()));
      if (final_edges < 32'(sent.size()))
        lost += sent.size() - int'(final_edges);
      else
        duplicated += int'(final_edges) - sent.size();
    end
    if (final_records != 32'(records.size()))
      fail($sformatf("RECORD_COUNT %0d, %0d records received", final_records, records.size()));
    if (final_drop_queue + final_drop_bank != 32'(dropped_seen)) begin
      fail($sformatf("%0d records missing in the drop window, DROP_QUEUE %0d and DROP_BANK %0d",
                     dropped_seen, final_drop_queue, final_drop_bank));
      if (32'(dropped_seen) > final_drop_queue + final_drop_bank)
        lost += dropped_seen - int'(final_drop_queue + final_drop_bank);
    end

    // every edge time plus 1 ps, with the time it was sent, for the released and buffered terms
    foreach (sent[e]) begin
      longint key;
      if (!runs[sent[e].group][sent[e].run].anchor_known)
        continue;
      key = (runs[sent[e].group][sent[e].run].anchor + sent[e].offset + 1) & TIME_MASK;
      if (!edge_after.exists(key) || sent[e].sent_ns < edge_after[key])
        edge_after[key] = sent[e].sent_ns;
    end

    // Each run's anchor is the later of its own proposal and the group's floor. The proposal is
    // chip time at the marker cycle plus OFFSET, or an edge sent before plus 1 ps (the last
    // released time, or the group's latest buffered edge). The floor is the previous run's
    // latest edge plus 1 ps and counts unless the core clock was gated between the two markers.
    // The group's own runs follow each other in time.
    for (int g = 0; g < 4; g++) begin
      previous_known[g] = 1'b0;
      for (int r = 0; r <= RESTARTS; r++) begin
        longint  chip_term;
        longint  floor_time;
        longint  anchor;
        longint  first_time;
        longint  last_time;
        bit      floor_counts;
        bit      any = 1'b0;

        if (!runs[g][r].started)
          continue;
        if (!runs[g][r].anchor_known) begin
          if (run_size[g][r] > 0 && !sent[run_edge(g, r, 0)].may_drop)
            fail($sformatf("group %0d run %0d: no edge of the run arrived", g, r));
          previous_known[g] = 1'b0;
          continue;
        end
        anchor = runs[g][r].anchor;
        chip_term = chip_time(runs[g][r].marker_cycle) + runs[g][r].offset_ps;
        floor_counts = r > 0 && !gated_between(g, runs[g][r - 1].first_cycle + 6, runs[g][r].first_cycle + 6);
        if (floor_counts && !last_edge_time(g, r - 1, floor_time)) begin
          floor_time = runs[g][r - 1].anchor;
          if (!runs[g][r - 1].anchor_known) begin
            anchor_errors++;
            fail($sformatf("group %0d run %0d: the previous run's anchor is unknown, so is the floor", g, r));
            floor_counts = 1'b0;
          end
        end else if (floor_counts) begin
          floor_time = (floor_time + 1) & TIME_MASK;
        end

        if (time_before(anchor, chip_term - ANCHOR_TOLERANCE_PS)) begin
          anchor_errors++;
          fail($sformatf("group %0d run %0d: anchor %0d below chip time plus OFFSET, %0d", g, r,
                         anchor, chip_term));
        end else if (floor_counts && time_before(anchor, floor_time)) begin
          anchor_errors++;
          fail($sformatf("group %0d run %0d: anchor %0d below the floor %0d", g, r, anchor, floor_time));
        end else if (floor_counts && anchor == floor_time) begin
          on_floor++;
          runs[g][r].anchor_source = 2;
        end else if (!time_before(chip_term + ANCHOR_TOLERANCE_PS, anchor)) begin
          on_chip_time++;
          runs[g][r].anchor_source = 1;
          if (!lead_seen || anchor - chip_term < lowest_lead)
            lowest_lead = anchor - chip_term;
          if (!lead_seen || anchor - chip_term > highest_lead)
            highest_lead = anchor - chip_term;
          lead_seen = 1'b1;
        end else if (edge_after.exists(anchor) && edge_after[anchor] < runs[g][r].marker_ns) begin
          on_earlier_edge++;
          runs[g][r].anchor_source = 3;
        end else begin
          anchor_errors++;
          fail($sformatf("group %0d run %0d (%0s): anchor %0d is not chip time plus OFFSET (%0d), %0s nor an earlier edge plus 1 ps",
                         g, r, kind_name(runs[g][r].kind), anchor, chip_term,
                         floor_counts ? $sformatf("the floor (%0d)", floor_time) : "the floor (gated)"));
        end

        for (int j = 0; j < run_size[g][r]; j++) begin
          longint t = anchor + sent[run_edge(g, r, j)].offset;
          if (!any || t < first_time)
            first_time = t;
          if (!any || t > last_time)
            last_time = t;
          any = 1'b1;
        end
        if (any && previous_known[g] && !time_before(previous_last[g], first_time)) begin
          misordered++;
          group_misordered[g]++;
          fail($sformatf("group %0d run %0d starts at %0d ps, before its previous run's edge at %0d ps",
                         g, r, first_time, previous_last[g]));
        end
        previous_known[g] = any;
        previous_last[g] = last_time;
      end
    end

    // restart bound: the first capture cycle whose edges the group accepted
    for (int g = 0; g < 4; g++) begin
      for (int r = 0; r <= RESTARTS; r++) begin
        int  first_cycle = 1 << 30;
        bit  unknown = 1'b0;
        if (!runs[g][r].started || run_size[g][r] == 0)
          continue;
        for (int j = 0; j < run_size[g][r]; j++) begin
          int e = run_edge(g, r, j);
          if (matched[e] >= 0 && sent[e].cycle < first_cycle)
            first_cycle = sent[e].cycle;
          if (matched[e] < 0 && sent[e].may_drop && sent[e].cycle <= 5)
            unknown = 1'b1;
        end
        if (unknown) begin
          unmeasured_restarts++;
          group_unmeasured[g]++;
          continue;
        end
        if (first_cycle > runs[g][r].cycles)
          first_cycle = runs[g][r].cycles + 1;
        if (first_cycle - 1 > worst_restart)
          worst_restart = first_cycle - 1;
        if (first_cycle - 1 > group_worst_restart[g])
          group_worst_restart[g] = first_cycle - 1;
        group_measured[g]++;
      end
    end

    // stops: gated once drained, never with edges still queued, capture reset pulsed and released
    // before the restart
    for (int s = 0; s < stop_total; s++) begin
      if (stops[s].final_stop) begin
        if (!stops[s].gated) begin
          gate_errors++;
          fail($sformatf("group %0d: core clock not gated after its final stop", stops[s].group));
        end
        continue;
      end
      if (!stops[s].capture_reset_seen || !stops[s].capture_reset_released) begin
        reset_errors++;
        fail($sformatf("group %0d stop %0d: capture reset %s", stops[s].group, stops[s].run,
                       stops[s].capture_reset_seen ? "still asserted at the restart" : "never asserted"));
      end
      if (stops[s].gate_rule == GATE_NEVER) begin
        if (stops[s].gated) begin
          gate_errors++;
          fail($sformatf("group %0d stop %0d (%0s): gated with edges still queued", stops[s].group,
                         stops[s].run, kind_name(stops[s].kind)));
        end
      end else if (!stops[s].gated && (stops[s].gate_rule == GATE_MUST
                                       || stops[s].length_ns >= GATED_STOP_NS)) begin
        gate_errors++;
        fail($sformatf("group %0d stop %0d (%0s, %0.1f ns): core clock never gated", stops[s].group,
                       stops[s].run, kind_name(stops[s].kind), stops[s].length_ns));
      end
    end

    // the stimulus itself keeps to the front end's rules
    for (int g = 0; g < 4; g++) begin
      for (int r = RULE_STARTS; r <= RESTARTS; r++) begin
        if (runs[g][r].started && runs[g][r].first_cycle - runs[g][r - RULE_STARTS].first_cycle <= RULE_CYCLES) begin
          rule_errors++;
          fail($sformatf("bench: group %0d starts %0d to %0d within %0d core cycles", g,
                         r - RULE_STARTS, r, runs[g][r].first_cycle - runs[g][r - RULE_STARTS].first_cycle));
        end
      end
    end
    for (int s = 0; s < stop_total; s++) begin
      if (!stops[s].final_stop && stops[s].length_ns < 2.0 * CORE_HALF_NS * real'(MIN_STOP_CYCLES)) begin
        rule_errors++;
        fail($sformatf("bench: group %0d stop %0d lasts %0.1f ns", stops[s].group, stops[s].run,
                       stops[s].length_ns));
      end
    end
  endtask

  function automatic string kind_name(int kind);
    case (kind)
      MAIN: return "main";
      AHEAD: return "ahead";
      BACKLOG: return "backlog";
      FINAL: return "final";
      LAST: return "last";
      LEAD: return "lead";
      INSIDE: return "inside";
      SECOND: return "second";
      FLOOR: return "floor";
      default: return "unknown";
    endcase
  endfunction

  task automatic report();
    int  restarts = 0;
    int  odd_stops = 0;
    int  high_stops = 0;
    int  short_stops = 0;
    int  gated_stops = 0;
    int  long_stops = 0;
    int  drain_restarts = 0;
    int  double_restarts = 0;
    int  group_gated [4] = '{default: 0};
    int  group_drain [4] = '{default: 0};
    int  group_double [4] = '{default: 0};
    longint  worst_gate = 0;

    for (int s = 0; s < stop_total; s++) begin
      if (stops[s].final_stop)
        continue;
      restarts++;
      group_stops[stops[s].group]++;
      odd_stops += stops[s].run_cycles % 2;
      high_stops += int'(stops[s].stop_high);
      short_stops += int'(stops[s].length_ns < MIN_STOP_NS + 13.5);
      long_stops += int'(stops[s].length_ns >= GATED_STOP_NS);
      if (stops[s].gated) begin
        gated_stops++;
        group_gated[stops[s].group]++;
        if (stops[s].kind == MAIN && stops[s].gate_delay > worst_gate)
          worst_gate = stops[s].gate_delay;
      end
    end

    // A restart is inside a drain when edges from before its stop are still in the partition,
    // and inside the same drain as the previous restart when edges from before that one's stop
    // are.
    for (int g = 0; g < 4; g++) begin
      for (int r = 1; r <= RESTARTS; r++) begin
        if (!runs[g][r].started)
          continue;
        if (runs[g][r].pending > 0) begin
          drain_restarts++;
          group_drain[g]++;
        end
        if (runs[g][r].old_pending > 0) begin
          double_restarts++;
          group_double[g]++;
        end
      end
      if (group_double[g] == 0)
        fail($sformatf("group %0d: no restart came inside the drain of the run before the previous one", g));
    end

    for (int g = 0; g < 4; g++) begin
      int count = 0;
      for (int s = 0; s < stop_total; s++)
        count += int'(stops[s].group == g && !stops[s].final_stop);
      if (count != RESTARTS)
        fail($sformatf("group %0d stopped and restarted %0d times", g, count));
      if (final_restarts[8*g +: 8] != 8'(RESTARTS + 1))
        fail($sformatf("RESTART_COUNT of group %0d is %0d, %0d starts made", g,
                       final_restarts[8*g +: 8], RESTARTS + 1));
    end
    if (final_status[11:8] != 4'hF || final_status[15:12] != 4'hF)
      fail($sformatf("STATUS 0x%08h after the final stops, every group gated and drained expected",
                     final_status));
    if (final_status[19:16] != 4'h0)
      fail($sformatf("STATUS 0x%08h: anchor queue overrun within the front-end rule", final_status));
    if (!chip_step_done)
      fail("CHIP_STEP was not read");
    else if (chip_step_read != 32'(CHIP_STEP))
      fail($sformatf("CHIP_STEP reads %0d after reset, the bench models %0d", chip_step_read, CHIP_STEP));
    if (core_cycles >= CYCLE_BUDGET)
      fail($sformatf("%0d core cycles, over the budget of %0d", core_cycles, CYCLE_BUDGET));
    if (record_bytes != 0)
      fail($sformatf("%0d bytes of a record left at the result port", record_bytes));

    $display("RESTART edges sent=%0d records=%0d dropped=%0d (DROP_QUEUE %0d, DROP_BANK %0d) EDGE_COUNT=%0d",
             sent.size(), records.size(), dropped_seen, final_drop_queue, final_drop_bank, final_edges);
    $display("RESTART stops after odd cycle counts=%0d with the clock high=%0d of 32 core cycles=%0d",
             odd_stops, high_stops, short_stops);
    $display("RESTART gated stops=%0d (%0d of them %0.0f ns or longer) worst gate delay=%0d core cycles",
             gated_stops, long_stops, GATED_STOP_NS, worst_gate);
    $display("RESTART restarts inside a drain=%0d, of them inside the same drain as the restart before=%0d",
             drain_restarts, double_restarts);
    for (int g = 0; g < 4; g++)
      $display("RESTART group %0d gated stops=%0d restarts inside a drain=%0d inside the same drain as the one before=%0d",
               g, group_gated[g], group_drain[g], group_double[g]);
    $display("RESTART anchors on chip time=%0d (lead %0d to %0d ps) on the floor=%0d on an earlier edge=%0d",
             on_chip_time, lowest_lead, highest_lead, on_floor, on_earlier_edge);
    $display("RESTART unexpected=%0d anchor_errors=%0d gate_errors=%0d reset_errors=%0d rule_errors=%0d unmeasured_restarts=%0d",
             unexpected, anchor_errors, gate_errors, reset_errors, rule_errors, unmeasured_restarts);
    $display("RESTART stops=%0d lost=%0d duplicated=%0d misordered=%0d worst_restart_cycles=%0d core_cycles=%0d",
             restarts, lost, duplicated, misordered, worst_restart, core_cycles);

    // figures per group
    // A group's time error is known only when every record with its pin number matched an edge,
    // none of its edges is lost and every record counted by the chip reached the bench, since a
    // record with a wrong time or pin shows up as an unmatched record and a lost edge, not as an
    // error.
    begin
      int  lost_sum = 0;
      int  duplicated_sum = 0;
      bit  records_whole = stray_records == 0 && final_records == 32'(records.size());

      for (int g = 0; g < 4; g++) begin
        bit     time_known = records_whole && group_released[g] > 0 && group_unmatched[g] == 0
                             && group_lost[g] == 0;
        bit     restart_known = group_measured[g] > 0;
        string  time_error = time_known ? $sformatf("%0d", group_time_error[g]) : "unknown";
        string  restart = restart_known ? $sformatf("%0d", group_worst_restart[g]) : "unknown";

        $display("RESTART group %0d stops=%0d edges=%0d dropped=%0d lost=%0d duplicated=%0d misordered=%0d worst_restart_cycles=%0s unmeasured_restarts=%0d worst_time_error_ps=%0s",
                 g, group_stops[g], sent_count[g], group_dropped[g], group_lost[g], group_duplicated[g], group_misordered[g],
                 restart, group_unmeasured[g], time_error);
        if (!time_known)
          fail($sformatf("group %0d: worst edge time error unknown (%0d records at no expected time, %0d edges lost, %0d stray records)",
                         g, group_unmatched[g], group_lost[g], stray_records));
        if (!restart_known)
          fail($sformatf("group %0d: no restart measured", g));
        lost_sum += group_lost[g];
        duplicated_sum += group_duplicated[g];
      end

      // EDGE_COUNT and the drop counters are chip-wide, so what they add cannot be given a group
      if (lost_sum != lost || duplicated_sum != duplicated)
        fail($sformatf("%0d lost and %0d duplicated edges are known from the chip's counters alone, not by group",
                       lost - lost_sum, duplicated - duplicated_sum));
    end

    if (worst_restart > 4)
      fail($sformatf("a restart took %0d capture cycles", worst_restart));
    if (errors == 0)
      $display("RESTART PASS");
    else
      $display("RESTART FAIL (%0d errors)", errors);
  endtask

  // watchdog
  initial begin
    #(2.0 * CORE_HALF_NS * 65000);
    fail("watchdog");
    $display("RESTART FAIL (watchdog at %0d core cycles)", core_cycles);
    $finish;
  end

  task automatic start_group(int g);
    #(real'((g - ahead_group + 4) % 4) * GROUP_STAGGER_NS + random_ns(4, 0.0, 60.0));
    group_thread(g);
  endtask

  // main sequence
  initial begin
    int           seed = 1;
    logic [31:0]  value;

    void'($value$plusargs("seed=%d", seed));
    for (int s = 0; s < 5; s++)
      random_state[s] = 64'h9E3779B97F4A7C15 * longint'(seed * 8 + s + 1) ^ 64'hD1B54A32D192ED03;
    // the random start fills the bench's own variables as well
    for (int g = 0; g < 4; g++) begin
      for (int r = 0; r <= RESTARTS; r++) begin
        runs[g][r] = '{default: 0};
        run_end_count[g][r] = 0;
      end
    end
    for (int i = 0; i < 256; i++)
      stops[i] = '{default: 0};
    ahead_group = seed % 4;
    last_group = (seed + 2) % 4;
    for (int g = 0; g < 4; g++) begin
      lead_run[g] = 8 + 8 * g;
      cap_data[g] = 8'h00;
    end
    $display("RESTART seed=%0d ahead group %0d, last group %0d, drain sequences from runs %0d %0d %0d %0d",
             seed, ahead_group, last_group, lead_run[0], lead_run[1], lead_run[2], lead_run[3]);

    // chip reset
    // The reset falls after time 0 and the capture clocks run for a while in it. A flop model
    // resets on the reset's edge or on its own clock, and a reset synchronizer that starts
    // low from the random start gives no edge.
    #1;
    rst_n = 1'b0;
    repeat (8) begin
      cap_clk = 4'hF;
      #(CAPTURE_HALF_NS);
      cap_clk = 4'h0;
      #(CAPTURE_HALF_NS);
    end
    #(2.0 * CORE_HALF_NS * 16);
    rst_n = 1'b1;
    #(2.0 * CORE_HALF_NS * 16);

    // trace every released edge, no other records
    spi_write(CTRL, 32'h0000_001F);

    fork
      start_group(0);
      start_group(1);
      start_group(2);
      start_group(3);
      begin
        #1500;
        spi_read(CHIP_STEP_ADDRESS, chip_step_read);
        chip_step_done = !spi_error;
      end
    join_none

    // all-pin burst once every group waits and its earlier edges are out
    wait (burst_ready == 4'hF);
    #(QUIET_NS);
    drop_window = 1'b1;
    burst_go = 1'b1;
    $display("RESTART all-pin burst at core cycle %0d", core_cycles);

    for (int g = 0; g < 4; g++) begin
      if (g == last_group)
        continue;
      spi_read(group_address(g, GROUP_ANCHOR_LO), value);
      runs[g][RESTARTS].register_read = !spi_error;
      runs[g][RESTARTS].register_anchor = longint'(value);
      runs[g][RESTARTS].register_ns = last_read_ns;
    end

    // everything released once every group is gated after its final stop
    wait (group_done == 4'hF);
    spi_read(RESTART_COUNT, final_restarts);
    for (int i = 0; i < 4000 && clock_enable_probe != 4'h0; i++)
      @(posedge core_clk);
    repeat (64) @(posedge core_clk);
    spi_read(group_address(last_group, GROUP_ANCHOR_LO), value);
    runs[last_group][RESTARTS].register_read = !spi_error;
    runs[last_group][RESTARTS].register_anchor = longint'(value);
    runs[last_group][RESTARTS].register_ns = last_read_ns;
    spi_read(EDGE_COUNT, final_edges);
    spi_read(RECORD_COUNT, final_records);
    spi_read(DROP_QUEUE, final_drop_queue);
    spi_read(DROP_BANK, final_drop_bank);
    spi_read(STATUS, final_status);

    // the last bank
    for (int i = 0; i < 20000 && records.size() < int'(final_records); i++)
      @(posedge core_clk);
    repeat (100) @(posedge core_clk);

    score();
    report();
    $finish;
  end

endmodule
