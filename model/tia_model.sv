// Reference model of roubaix-tia at its pins and registers
package tia_model;

  localparam int GROUPS = 4;
  localparam int PINS = 8;
  localparam int WINDOW_SLOTS = 6;
  localparam int RING_ENTRIES = 256;
  localparam int BANK_RECORDS = 256;
  localparam int QUEUE_RECORDS = 16;

  typedef bit [39:0] time_ps_t;
  typedef bit [63:0] record_t;
  typedef bit [47:0] ring_entry_t;

  localparam time_ps_t HALF_RANGE = 40'h80_0000_0000;
  localparam longint unsigned WIDTH_EXPIRY = 64'h40_0000_0000;

  // A disable writes every word of a capture cycle that begins up to DISABLE_WRITTEN_NS after
  // the spi_sclk edge that samples bit 55 of the CTRL write, and none of a cycle that begins
  // more than DISABLE_CLOSED_NS after it.
  localparam real DISABLE_WRITTEN_NS = 35.0;
  localparam real DISABLE_CLOSED_NS = 70.0;

  // top registers
  localparam bit [12:0] REG_ID = 13'h000;
  localparam bit [12:0] REG_CTRL = 13'h001;
  localparam bit [12:0] REG_STATUS = 13'h002;
  localparam bit [12:0] REG_CHIP_TIME_LO = 13'h003;
  localparam bit [12:0] REG_CHIP_TIME_HI = 13'h004;
  localparam bit [12:0] REG_CHIP_STEP = 13'h005;
  localparam bit [12:0] REG_EDGE_COUNT = 13'h006;
  localparam bit [12:0] REG_RECORD_COUNT = 13'h007;
  localparam bit [12:0] REG_DROP_QUEUE = 13'h008;
  localparam bit [12:0] REG_DROP_BANK = 13'h009;
  localparam bit [12:0] REG_RESTART_COUNT = 13'h00A;
  localparam bit [12:0] REG_SNAPSHOT = 13'h00B;
  localparam bit [12:0] REG_SNAP_EDGES = 13'h00C;
  localparam bit [12:0] REG_SNAP_CYCLES = 13'h00D;
  localparam bit [12:0] REG_SNAP_TIME_LO = 13'h00E;
  localparam bit [12:0] REG_SNAP_TIME_HI = 13'h00F;

  // group registers, offsets inside a group's space
  localparam int GREG_PERIOD = 'h000;
  localparam int GREG_BIN = 'h001;
  localparam int GREG_WIDTH_MIN0 = 'h002;
  localparam int GREG_WIDTH_MAX0 = 'h003;
  localparam int GREG_WIDTH_MIN1 = 'h004;
  localparam int GREG_WIDTH_MAX1 = 'h005;
  localparam int GREG_STATUS = 'h006;
  localparam int GREG_OVERFLOW_COUNT = 'h007;
  localparam int GREG_RING_INDEX = 'h008;
  localparam int GREG_EDGE_COUNT0 = 'h009;
  localparam int GREG_EDGE_COUNT1 = 'h00A;
  localparam int GREG_RING_HIGH = 'h00B;
  localparam int GREG_ANCHOR_LO = 'h00C;
  localparam int GREG_ANCHOR_HI = 'h00D;
  localparam int GREG_SNAP_COUNT_LO = 'h00E;
  localparam int GREG_SNAP_COUNT_HI = 'h00F;
  localparam int GREG_ANCHOR_FRACTION = 'h010;
  localparam int GREG_BASE_COUNT_LO = 'h011;
  localparam int GREG_BASE_COUNT_HI = 'h012;
  localparam int GREG_RING = 'h200;

  // register defaults
  localparam bit [31:0] CHIP_ID = 32'h5254_4941;
  localparam bit [31:0] CTRL_RESET = 32'h0000_0060;
  localparam bit [23:0] PERIOD_RESET = 24'h4E_2000;
  localparam bit [23:0] BIN_RESET = 24'h01_3880;
  // 7272.7273 ps in units of 1/65536 ps
  localparam bit [31:0] CHIP_STEP_RESET = 32'd476_625_455;

  // CTRL fields
  localparam int CTRL_TRACE = 4;
  localparam int CTRL_WIDTH_RECORDS = 5;
  localparam int CTRL_WINDOW_RECORDS = 6;

  // record kinds
  localparam bit [1:0] KIND_WINDOW = 2'd0;
  localparam bit [1:0] KIND_WIDTH = 2'd1;
  localparam bit [1:0] KIND_TRACE = 2'd2;

  function automatic bit [12:0] offset_address(int g);
    return 13'h010 + 13'(g);
  endfunction

  function automatic bit [12:0] anchor_lo_address(int g);
    return 13'h014 + 13'(2 * g);
  endfunction

  function automatic bit [12:0] anchor_hi_address(int g);
    return 13'h015 + 13'(2 * g);
  endfunction

  function automatic bit [12:0] ref_address(int p);
    return 13'h100 + 13'(16 * p);
  endfunction

  function automatic bit [12:0] window_ctrl_address(int p, int w);
    return 13'h101 + 13'(16 * p + 2 * w);
  endfunction

  function automatic bit [12:0] window_bound_address(int p, int w);
    return 13'h102 + 13'(16 * p + 2 * w);
  endfunction

  function automatic bit [12:0] group_address(int g, int register);
    return {1'b1, 2'(g), 10'(register)};
  endfunction

  function automatic bit [12:0] ring_address(int g, int pin, int entry);
    return group_address(g, GREG_RING + 256 * pin + entry);
  endfunction

  function automatic bit [31:0] window_ctrl_word(bit enable, bit hold, bit [1:0] own, bit [1:0] reference);
    return {26'd0, reference, own, hold, enable};
  endfunction

  // a is earlier than b
  function automatic bit earlier(time_ps_t a, time_ps_t b);
    time_ps_t difference = b - a;
    return difference != 0 && difference < HALF_RANGE;
  endfunction

  function automatic time_ps_t latest(time_ps_t a, time_ps_t b);
    return earlier(a, b) ? b : a;
  endfunction

  // Picoseconds from the anchor, without the 40-bit wrap.
  function automatic longint unsigned edge_offset(longint cycle, bit [23:0] period, bit [23:0] bin, int fine);
    longint unsigned sum;
    sum = longint'(cycle) * longint'(period) + longint'(fine) * longint'(bin);
    return sum >> 8;
  endfunction

  function automatic record_t make_record(bit [1:0] kind, int pin, bit polarity, bit setup, bit [5:0] mask,
                                          bit long_flag, bit short_flag, time_ps_t at);
    record_t r;
    r = '0;
    r[63:62] = kind;
    r[61:59] = 3'(pin);
    r[58] = polarity;
    r[57] = setup;
    r[56:51] = mask;
    r[50] = long_flag;
    r[49] = short_flag;
    r[39:0] = at;
    return r;
  endfunction

  // Fields that belong to another kind of record are left unjudged.
  function automatic record_t record_mask(record_t r);
    if (r[63:62] == KIND_WINDOW)
      return 64'hFFF9_FFFF_FFFF_FFFF;
    return 64'hFC07_FFFF_FFFF_FFFF;
  endfunction

  function automatic bit same_record(record_t expected, record_t actual);
    record_t mask;
    mask = record_mask(expected);
    return (expected & mask) == (actual & mask);
  endfunction

  function automatic string record_text(record_t r);
    string kind;
    case (r[63:62])
      KIND_WINDOW: kind = "window";
      KIND_WIDTH: kind = "width";
      KIND_TRACE: kind = "trace";
      default: kind = "kind3";
    endcase
    return $sformatf("%s pin %0d pol %0d setup %0d mask %02h long %0d short %0d time %0d (%016h)",
                     kind, r[61:59], r[58], r[57], r[56:51], r[50], r[49], r[39:0], r);
  endfunction

  typedef struct {
    int group;
    int pin;
    int chip_pin;
    int epoch;
    longint cycle;
    bit polarity;
    int fine;
    realtime launched;
    realtime begins;
    bit open;
    bit dropped;
    time_ps_t at;
    bit short_flag;
    bit long_flag;
    longint unsigned key;
    int serial;
  } edge_t;

  // A change of time base inside a run: from capture cycle start on, the pin counts period
  // from base, the offset in 1/256 ps from 256 x anchor at which the rebase token left.
  typedef struct {
    longint start;
    bit [23:0] period;
    longint unsigned base;
  } rebase_t;

  // One start or restart of a group. cycle_k0 counts the bench's rising edges of cap_clk.
  // The proposal is what the top's ANCHOR[g] reads, the anchor the one in use. A start
  // whose run was too short for the capture reset to release writes no marker.
  typedef struct {
    longint cycle_k0;
    bit k0_known;
    longint count_k0;
    bit count_known;
    time_ps_t proposal;
    bit proposal_known;
    bit overtaken;
    bit held;
    bit has_marker;
    bit after_group_reset;
    bit gated_before;
    time_ps_t anchor;
    bit anchor_known;
    bit anchor_read;
    bit [23:0] period;
    bit [23:0] bin;
    rebase_t rebases[$];
    longint start_cycle;
    longint start_cap_cycle;
    realtime start_time;
  } epoch_t;

  typedef struct {
    int entry;
    ring_entry_t value;
    realtime launched;
  } ring_write_t;

  typedef struct {
    record_t data;
    int burst;
    realtime received;
  } received_t;

  typedef struct {
    bit check;
    bit [31:0] value;
    bit [31:0] mask;
    bit check_error;
    bit error;
  } expectation_t;

  typedef struct {
    int matched;
    int dropped;
    int errors;
    string first_error;
  } comparison_t;

  class chip_model;

    // top registers
    bit [31:0] ctrl;
    bit [31:0] chip_step;
    bit snapshot_taken;
    bit anchor_overrun[GROUPS];
    bit [31:0] offset[GROUPS];
    bit [2:0] ref_pin[PINS];
    bit [5:0] window_ctrl[PINS][WINDOW_SLOTS];
    bit [23:0] window_bound[PINS][WINDOW_SLOTS];
    int windows;
    bit windows_known;

    // group registers
    bit [23:0] period[GROUPS];
    bit [23:0] bin[GROUPS];

    // PERIOD written while running: the change stays pending until both pins have rebased.
    // The bench tells the model when STATUS shows it done, and at which count.
    bit rebase_pending[GROUPS];
    bit rebase_state_known[GROUPS];
    int rebase_epoch[GROUPS];
    bit [23:0] rebase_period[GROUPS];
    bit [31:0] width_min[PINS];
    bit [31:0] width_max[PINS];
    bit overflow_seen[PINS];
    int unsigned overflow_count[PINS];
    int unsigned pin_edges[PINS];
    int ring_index[PINS];
    ring_entry_t ring[PINS][RING_ENTRIES];
    bit ring_written[PINS][RING_ENTRIES];
    ring_write_t ring_log[PINS][$];

    // counters
    int unsigned edge_count;
    int unsigned record_count;
    int unsigned drop_queue;
    int unsigned drop_bank;
    int unsigned restart_count[GROUPS];

    // group state as driven by the bench
    bit enabled[GROUPS];
    bit clock_running[GROUPS];
    bit group_reset_seen[GROUPS];
    epoch_t epochs[GROUPS][$];
    string settle_problem;
    edge_t group_edges[GROUPS][$];
    bit dropped_serial[int];
    int next_serial;

    // pulse-width state per pin
    bit width_has_previous[PINS];
    longint unsigned width_previous_offset[PINS];
    bit width_previous_polarity[PINS];
    int width_previous_epoch[PINS];

    // window array store
    bit rise_valid[PINS];
    time_ps_t rise_time[PINS];
    bit fall_valid[PINS];
    time_ps_t fall_time[PINS];

    // last released edge, for the restart anchor
    bit released_valid;
    time_ps_t released_last;

    // edges launched since the last resolve, and the results of the last resolve
    edge_t pending[$];
    edge_t released[$];
    record_t expected[$];
    int unsigned phase_edges;

    // The window count is the design's, found by the bench, and survives a chip reset.
    function new();
      windows = 2;
      windows_known = 0;
      reset();
    endfunction

    function void reset();
      ctrl = CTRL_RESET;
      chip_step = CHIP_STEP_RESET;
      snapshot_taken = 0;
      for (int g = 0; g < GROUPS; g++) begin
        offset[g] = 0;
        period[g] = PERIOD_RESET;
        bin[g] = BIN_RESET;
        anchor_overrun[g] = 0;
        rebase_pending[g] = 0;
        rebase_state_known[g] = 1;
        rebase_epoch[g] = -1;
        restart_count[g] = 0;
        enabled[g] = 0;
        group_reset_seen[g] = 0;
        epochs[g].delete();
        group_edges[g].delete();
      end
      dropped_serial.delete();
      next_serial = 0;
      for (int p = 0; p < PINS; p++) begin
        ref_pin[p] = 3'(p ^ 1);
        for (int w = 0; w < WINDOW_SLOTS; w++) begin
          window_ctrl[p][w] = 0;
          window_bound[p][w] = 0;
        end
        width_min[p] = 0;
        width_max[p] = 0;
        overflow_seen[p] = 0;
        overflow_count[p] = 0;
        pin_edges[p] = 0;
        ring_index[p] = 0;
        for (int e = 0; e < RING_ENTRIES; e++)
          ring_written[p][e] = 0;
        ring_log[p].delete();
        width_has_previous[p] = 0;
        rise_valid[p] = 0;
        fall_valid[p] = 0;
      end
      edge_count = 0;
      record_count = 0;
      drop_queue = 0;
      drop_bank = 0;
      released_valid = 0;
      pending.delete();
      released.delete();
      expected.delete();
      phase_edges = 0;
    endfunction

    // register writes

    function bit address_used(bit [12:0] address);
      int register;
      if (address[12]) begin
        register = address[9:0];
        return register <= GREG_BASE_COUNT_HI || register >= GREG_RING;
      end
      register = address[9:0];
      if (address[11:10] != 0)
        return 0;
      if (register <= REG_SNAP_TIME_HI)
        return 1;
      if (register >= 'h010 && register <= 'h01B)
        return 1;
      return register >= 'h100 && register < 'h100 + 16 * PINS;
    endfunction

    function void write_register(bit [12:0] address, bit [31:0] data);
      int register;
      register = address[9:0];
      if (address[12]) begin
        int g;
        g = address[11:10];
        case (register)
          GREG_PERIOD: begin
            if (period_write_refused(g))
              return;
            period[g] = data[23:0];
            if (enabled[g] && clock_running[g] && epochs[g].size() != 0) begin
              rebase_pending[g] = 1;
              rebase_state_known[g] = 1;
              rebase_epoch[g] = current_epoch(g);
              rebase_period[g] = data[23:0];
            end
          end
          GREG_BIN: bin[g] = data[23:0];
          GREG_WIDTH_MIN0: width_min[2 * g] = data;
          GREG_WIDTH_MAX0: width_max[2 * g] = data;
          GREG_WIDTH_MIN1: width_min[2 * g + 1] = data;
          GREG_WIDTH_MAX1: width_max[2 * g + 1] = data;
          GREG_STATUS: begin
            if (data[0])
              overflow_seen[2 * g] = 0;
            if (data[1])
              overflow_seen[2 * g + 1] = 0;
          end
          default: ;
        endcase
        return;
      end
      if (address[11:10] != 0)
        return;
      if (register == REG_CTRL) begin
        ctrl = {25'd0, data[6:0]};
        return;
      end
      if (register == REG_CHIP_STEP) begin
        chip_step = data;
        return;
      end
      if (register == REG_SNAPSHOT) begin
        snapshot_taken = 1;
        return;
      end
      if (register >= 'h010 && register <= 'h013) begin
        offset[register - 'h010] = data;
        return;
      end
      if (register >= 'h100 && register < 'h100 + 16 * PINS) begin
        int p;
        int slot;
        p = (register - 'h100) / 16;
        slot = register & 15;
        if (slot == 0)
          ref_pin[p] = data[2:0];
        else if (slot <= 2 * windows) begin
          if (slot[0])
            window_ctrl[p][(slot - 1) / 2] = data[5:0];
          else
            window_bound[p][(slot - 2) / 2] = data[23:0];
        end
      end
    endfunction

    // Read expectations. Dynamic values are judged only with quiet set, that is
    // when no edge or record is in flight.
    function expectation_t expect_read(bit [12:0] address, bit quiet);
      expectation_t e;
      int register;
      e.check = 1;
      e.value = 0;
      e.mask = 32'hFFFF_FFFF;
      e.check_error = 1;
      e.error = !address_used(address);
      register = address[9:0];
      if (e.error) begin
        e.check = 0;
        return e;
      end
      if (address[12]) begin
        int g;
        g = address[11:10];
        case (register)
          GREG_PERIOD: begin
            e.value = {8'd0, period[g]};
            e.mask = 32'h00FF_FFFF;
          end
          GREG_BIN: begin
            e.value = {8'd0, bin[g]};
            e.mask = 32'h00FF_FFFF;
          end
          GREG_WIDTH_MIN0: e.value = width_min[2 * g];
          GREG_WIDTH_MAX0: e.value = width_max[2 * g];
          GREG_WIDTH_MIN1: e.value = width_min[2 * g + 1];
          GREG_WIDTH_MAX1: e.value = width_max[2 * g + 1];
          GREG_STATUS: begin
            e.value = {29'd0, 1'b0, overflow_seen[2 * g + 1], overflow_seen[2 * g]};
            e.mask = 32'h0000_0003;
            if (!clock_running[g] && enabled[g]) begin
              e.value[2] = 1;
              e.mask = 32'h0000_0007;
            end
            if (rebase_state_known[g]) begin
              e.value[3] = rebase_pending[g];
              e.mask[3] = 1;
            end
            e.check = quiet;
          end
          GREG_OVERFLOW_COUNT: begin
            e.value = {saturate16(overflow_count[2 * g + 1]), saturate16(overflow_count[2 * g])};
            e.check = quiet;
          end
          GREG_RING_INDEX: begin
            e.value = {16'd0, 8'(ring_index[2 * g + 1]), 8'(ring_index[2 * g])};
            e.mask = 32'h0000_FFFF;
            e.check = quiet;
          end
          GREG_EDGE_COUNT0: begin
            e.value = pin_edges[2 * g];
            e.check = quiet;
          end
          GREG_EDGE_COUNT1: begin
            e.value = pin_edges[2 * g + 1];
            e.check = quiet;
          end
          GREG_RING_HIGH: e.check = 0;
          GREG_ANCHOR_LO, GREG_ANCHOR_HI: begin
            time_ps_t in_use;
            e.check = quiet && group_anchor(g, in_use);
            e.value = register == GREG_ANCHOR_LO ? in_use[31:0] : {24'd0, in_use[39:32]};
          end
          GREG_SNAP_COUNT_LO, GREG_SNAP_COUNT_HI: e.check = !snapshot_taken;
          GREG_ANCHOR_FRACTION, GREG_BASE_COUNT_LO, GREG_BASE_COUNT_HI: begin
            time_ps_t in_use;
            bit [7:0] fraction;
            longint count;
            bit count_known;
            e.check = quiet && group_base(g, in_use, fraction, count, count_known);
            if (register == GREG_ANCHOR_FRACTION)
              e.value = {24'd0, fraction};
            else begin
              e.check = e.check && count_known;
              e.value = register == GREG_BASE_COUNT_LO ? count[31:0] : {16'd0, count[47:32]};
            end
          end
          default: begin
            int pin;
            int entry;
            pin = (register - GREG_RING) / 256;
            entry = (register - GREG_RING) % 256;
            e.check = quiet && ring_written[2 * g + pin][entry];
            e.value = ring[2 * g + pin][entry][31:0];
            e.check_error = 0;
          end
        endcase
        return e;
      end
      case (register)
        REG_ID: e.value = CHIP_ID;
        REG_CTRL: begin
          e.value = ctrl;
          e.mask = 32'h0000_007F;
        end
        REG_STATUS: begin
          e.check = 0;
        end
        REG_CHIP_TIME_LO: e.check = 0;
        REG_CHIP_TIME_HI: e.check = 0;
        REG_CHIP_STEP: e.value = chip_step;
        REG_SNAP_TIME_LO, REG_SNAP_TIME_HI: e.check = !snapshot_taken;
        REG_EDGE_COUNT: begin
          e.value = edge_count;
          e.check = quiet;
        end
        REG_RECORD_COUNT: begin
          e.value = record_count;
          e.check = quiet;
        end
        REG_DROP_QUEUE: begin
          e.value = drop_queue;
          e.check = quiet;
        end
        REG_DROP_BANK: begin
          e.value = drop_bank;
          e.check = quiet;
        end
        REG_RESTART_COUNT: begin
          for (int g = 0; g < GROUPS; g++)
            e.value[8 * g +: 8] = 8'(restart_count[g]);
        end
        REG_SNAPSHOT: begin
          e.check = 0;
          e.check_error = 0;
        end
        REG_SNAP_EDGES: e.check = 0;
        REG_SNAP_CYCLES: e.check = 0;
        default: begin
          if (register >= 'h010 && register <= 'h013)
            e.value = offset[register - 'h010];
          else if (register >= 'h014 && register <= 'h01B) begin
            int g;
            g = (register - 'h014) / 2;
            if (epochs[g].size() == 0)
              e.value = 0;
            else if (!epochs[g][$].proposal_known)
              e.check = 0;
            else if (register[0] == 0)
              e.value = epochs[g][$].proposal[31:0];
            else begin
              e.value = {24'd0, epochs[g][$].proposal[39:32]};
              e.mask = 32'h0000_00FF;
            end
          end else begin
            int p;
            int slot;
            p = (register - 'h100) / 16;
            slot = register & 15;
            if (slot == 0) begin
              e.value = {29'd0, ref_pin[p]};
              e.mask = 32'h0000_0007;
            end else if (slot > 2 * windows) begin
              e.value = 0;
            end else if (slot[0]) begin
              e.value = {26'd0, window_ctrl[p][(slot - 1) / 2]};
              e.mask = 32'h0000_003F;
            end else begin
              e.value = {8'd0, window_bound[p][(slot - 2) / 2]};
              e.mask = 32'h00FF_FFFF;
            end
          end
        end
      endcase
      return e;
    endfunction

    function bit [15:0] saturate16(int unsigned count);
      return count > 65535 ? 16'hFFFF : 16'(count);
    endfunction

    // Top STATUS in a settled state. Bits with no settled meaning are masked.
    function expectation_t expect_status();
      expectation_t e;
      e.check = 1;
      e.check_error = 1;
      e.error = 0;
      e.value = 0;
      e.mask = 0;
      for (int g = 0; g < GROUPS; g++) begin
        e.value[16 + g] = anchor_overrun[g];
        e.mask[16 + g] = 1;
        if (enabled[g] && clock_running[g]) begin
          e.value[g] = 1;
          e.value[4 + g] = 1;
          e.value[8 + g] = 0;
          e.mask[g] = 1;
          e.mask[4 + g] = 1;
          e.mask[8 + g] = 1;
        end else if (enabled[g]) begin
          e.value[g] = 0;
          e.value[4 + g] = 0;
          e.value[8 + g] = 1;
          e.value[12 + g] = 1;
          e.mask[g] = 1;
          e.mask[4 + g] = 1;
          e.mask[8 + g] = 1;
          e.mask[12 + g] = 1;
        end else begin
          e.value[4 + g] = 0;
          e.mask[4 + g] = 1;
          if (!clock_running[g]) begin
            e.value[g] = 0;
            e.mask[g] = 1;
          end
        end
      end
      return e;
    endfunction

    // starts and restarts

    function int start_epoch(int g, longint cycle_k0, bit k0_known, longint start_cycle, longint start_cap_cycle,
                             realtime start_time);
      epoch_t e;
      e.cycle_k0 = cycle_k0;
      e.start_cap_cycle = start_cap_cycle;
      e.k0_known = k0_known;
      e.count_k0 = 0;
      e.count_known = 0;
      e.proposal = 0;
      e.proposal_known = 0;
      e.overtaken = 0;
      e.held = 0;
      e.has_marker = 1;
      e.after_group_reset = group_reset_seen[g];
      group_reset_seen[g] = 0;
      e.gated_before = 0;
      e.anchor = 0;
      e.anchor_known = 0;
      e.anchor_read = 0;
      e.period = period[g];
      e.bin = bin[g];
      e.rebases.delete();
      e.start_cycle = start_cycle;
      e.start_time = start_time;
      epochs[g].push_back(e);
      restart_count[g]++;

      // The new marker cancels a rebase that its pins have not reached, and the new run
      // counts the new PERIOD from it. When the pins get there is not known.
      if (rebase_pending[g]) begin
        rebase_pending[g] = 0;
        rebase_state_known[g] = 0;
      end
      return epochs[g].size() - 1;
    endfunction

    function int current_epoch(int g);
      return epochs[g].size() - 1;
    endfunction

    // Latest start that wrote a marker, or -1.
    function int marker_epoch(int g, int last);
      int e;
      e = last;
      while (e >= 0 && !epochs[g][e].has_marker)
        e--;
      return e;
    endfunction

    function void set_proposal(int g, int epoch, time_ps_t proposal);
      epochs[g][epoch].proposal = proposal;
      epochs[g][epoch].proposal_known = 1;
    endfunction

    // The group's anchor queue was full at the next start, so the newest entry, this
    // start's, took the later proposal and serves both markers. Only the bench can know
    // that the queue was full. The top flags the overrun until the chip reset.
    function void overtake(int g, int epoch);
      epochs[g][epoch].overtaken = 1;
      anchor_overrun[g] = 1;
    endfunction

    // The run stopped before the capture reset released, so the start wrote no marker and
    // the next start replaced its proposal in the queue.
    function void no_marker(int g, int epoch);
      epochs[g][epoch].has_marker = 0;
    endfunction

    // The bench saw this start's markers still queued at the next start, so the group was
    // not gated in between.
    function void held_at_next_start(int g, int epoch);
      epochs[g][epoch].held = 1;
    endfunction

    // The bench saw the group gated (STATUS) after its stop and before this start.
    function void note_gated(int g, int epoch);
      epochs[g][epoch].gated_before = 1;
    endfunction

    // BASE_COUNT as read once the markers of this start were taken: the chip's count of the
    // marker cycle, which ties the chip's count to the bench's cycles for this run.
    function void set_marker_count(int g, int epoch, longint count);
      epochs[g][epoch].count_k0 = count;
      epochs[g][epoch].count_known = 1;
    endfunction

    function bit period_write_refused(int g);
      return rebase_pending[g] && rebase_state_known[g];
    endfunction

    // A disable resets the pins' time base, and with it any rebase still pending.
    function void group_disabled(int g);
      group_reset_seen[g] = 1;
      if (rebase_pending[g]) begin
        rebase_pending[g] = 0;
        rebase_state_known[g] = 0;
      end
    endfunction

    // The change is still pending, but the bench can no longer say until when.
    function void rebase_unsettled(int g);
      rebase_state_known[g] = 0;
    endfunction

    // STATUS showed the period change done. The pins switched at the chip's count C_s,
    // read from BASE_COUNT, and the run goes on from the exact time of that count.
    function string finish_rebase(int g, longint switch_count, output longint switch_cycle);
      int epoch;
      rebase_t r;
      rebase_t last;
      switch_cycle = 0;
      epoch = rebase_epoch[g];
      rebase_pending[g] = 0;
      rebase_state_known[g] = 1;
      if (epoch < 0 || epoch != current_epoch(g))
        return "the run that took the PERIOD write has ended";
      if (!epochs[g][epoch].count_known)
        return "the marker's count of the run is not known";
      switch_cycle = epochs[g][epoch].cycle_k0 + (switch_count - epochs[g][epoch].count_k0);
      last = current_base(epochs[g][epoch]);
      if (switch_cycle <= last.start)
        return $sformatf("switch count %0d is not after the base count in use", switch_count);
      r.start = switch_cycle;
      r.period = rebase_period[g];
      r.base = last.base + longint'(switch_cycle - last.start) * longint'(last.period);
      epochs[g][epoch].rebases.push_back(r);
      return "";
    endfunction

    function rebase_t current_base(epoch_t e);
      rebase_t r;
      if (e.rebases.size() != 0)
        return e.rebases[$];
      r.start = e.cycle_k0;
      r.period = e.period;
      r.base = 0;
      return r;
    endfunction

    // Time base of the group's latest marker as ANCHOR, ANCHOR_FRACTION and BASE_COUNT show it.
    function bit group_base(int g, output time_ps_t at, output bit [7:0] fraction, output longint count,
                            output bit count_known);
      int epoch;
      rebase_t r;
      at = 0;
      fraction = 0;
      count = 0;
      count_known = 1;
      if (epochs[g].size() == 0)
        return 1;
      if (group_reset_seen[g])
        return 0;
      epoch = marker_epoch(g, current_epoch(g));
      if (epoch < 0)
        return 1;
      if (!settle(g, epoch))
        return 0;
      r = current_base(epochs[g][epoch]);
      at = epochs[g][epoch].anchor + time_ps_t'(r.base >> 8);
      fraction = r.base[7:0];
      count_known = epochs[g][epoch].count_known;
      count = epochs[g][epoch].count_k0 + (r.start - epochs[g][epoch].cycle_k0);
      return 1;
    endfunction

    // The anchor in use is the later of the proposal and the floor. The floor is the latest
    // edge of the run before plus 1 ps, or that run's own anchor when it had no edge. It
    // counts only while the group was not gated since the marker before, and not at the
    // first start after a group reset (a disable gates the group too). The run before is
    // the latest one that wrote a marker. Each marker takes its own start's proposal from
    // the queue, unless the queue overran.
    //
    // A gated group has sent every edge of the run before to the top, where the proposal
    // covers it, so the edge floor needs no knowledge of the gate. The anchor floor does,
    // because OFFSET can be lowered between starts. The gate closes only once the markers
    // have left, so a run whose markers were overtaken, or still queued at the next start,
    // was never gated. In any other case
    // the bench must have seen the gate, or the anchor stays unknown and the checkpoint
    // fails.
    function bit settle(int g, int epoch);
      int source;
      int prior_run;
      bit floor_counts;
      time_ps_t anchor;
      time_ps_t last;
      time_ps_t previous;
      bit found;
      if (epoch < 0 || epoch >= epochs[g].size())
        return 0;
      if (!epochs[g][epoch].has_marker) begin
        settle_problem = "the start wrote no marker";
        return 0;
      end
      if (epochs[g][epoch].anchor_known)
        return 1;
      source = epoch;
      while (source + 1 < epochs[g].size() && (epochs[g][source].overtaken || (source != epoch && !epochs[g][source].has_marker)))
        source++;
      if (epochs[g][source].overtaken || !epochs[g][source].proposal_known) begin
        settle_problem = "no proposal read";
        return 0;
      end
      anchor = epochs[g][source].proposal;
      found = 0;
      last = 0;
      prior_run = marker_epoch(g, epoch - 1);
      floor_counts = prior_run >= 0;
      for (int e = prior_run + 1; e <= epoch; e++)
        if (epochs[g][e].after_group_reset || epochs[g][e].gated_before)
          floor_counts = 0;
      if (floor_counts) begin
        foreach (group_edges[g][i]) begin
          time_ps_t t;
          if (group_edges[g][i].epoch != prior_run || dropped_serial.exists(group_edges[g][i].serial))
            continue;
          if (!settle(g, prior_run))
            return 0;
          if (!epochs[g][prior_run].k0_known) begin
            settle_problem = "no k0 for the run before";
            return 0;
          end
          t = time_of(g, prior_run, group_edges[g][i].cycle, group_edges[g][i].fine);
          if (!found || earlier(last, t))
            last = t;
          found = 1;
        end

        // run without edges
        if (!found) begin
          if (!settle(g, prior_run))
            return 0;
          previous = epochs[g][prior_run].anchor;
          if (earlier(anchor, previous)) begin
            if (!epochs[g][prior_run].overtaken && !epochs[g][prior_run].held) begin
              settle_problem = $sformatf("the run before had no edge and its anchor %0d is above the proposal %0d, but the bench did not see whether the group was gated",
                                         previous, anchor);
              return 0;
            end
            anchor = previous;
          end
        end
      end
      if (found)
        anchor = latest(anchor, last + 1);
      epochs[g][epoch].anchor = anchor;
      epochs[g][epoch].anchor_known = 1;
      return 1;
    endfunction

    // ANCHOR may still show a time base from before this start's markers were taken.
    function bit earlier_base(int g, int epoch, time_ps_t value);
      if (marker_epoch(g, epoch - 1) < 0 && value == 0)
        return 1;
      for (int e = 0; e < epoch; e++) begin
        if (!epochs[g][e].anchor_known)
          continue;
        if (value == epochs[g][e].anchor)
          return 1;
        foreach (epochs[g][e].rebases[i])
          if (value == epochs[g][e].anchor + time_ps_t'(epochs[g][e].rebases[i].base >> 8))
            return 1;
      end
      return 0;
    endfunction

    // What ANCHOR shows once this start's markers have been taken, with its rebases.
    function time_ps_t anchor_shown(int g, int epoch);
      rebase_t r;
      r = current_base(epochs[g][epoch]);
      return epochs[g][epoch].anchor + time_ps_t'(r.base >> 8);
    endfunction

    // What the group's ANCHOR register holds once every marker has been taken.
    function bit group_anchor(int g, output time_ps_t at);
      bit [7:0] fraction;
      longint count;
      bit count_known;
      at = 0;
      if (epochs[g].size() == 0)
        return 1;
      if (marker_epoch(g, current_epoch(g)) < 0)
        return 1;
      if (!settle(g, marker_epoch(g, current_epoch(g))))
        return 0;
      if (!group_base(g, at, fraction, count, count_known))
        at = epochs[g][marker_epoch(g, current_epoch(g))].anchor;
      return 1;
    endfunction

    function void set_k0(int g, int epoch, longint cycle_k0);
      epochs[g][epoch].cycle_k0 = cycle_k0;
      epochs[g][epoch].k0_known = 1;
    endfunction

    // Offset in ps from the run's anchor: t = floor((A256 + (k - k0) x PERIOD + fine x BIN) / 256),
    // with A256 and k0 those of the latest rebase at or before the cycle.
    function longint unsigned run_offset(epoch_t e, longint cycle, int fine);
      rebase_t r;
      r.start = e.cycle_k0;
      r.period = e.period;
      r.base = 0;
      foreach (e.rebases[i])
        if (e.rebases[i].start <= cycle)
          r = e.rebases[i];
      return (r.base + longint'(cycle - r.start) * longint'(r.period) + longint'(fine) * longint'(e.bin)) >> 8;
    endfunction

    function time_ps_t time_of(int g, int epoch, longint cycle, int fine);
      epoch_t e;
      void'(settle(g, epoch));
      e = epochs[g][epoch];
      return e.anchor + time_ps_t'(run_offset(e, cycle, fine));
    endfunction

    function longint unsigned offset_of(int g, int epoch, longint cycle, int fine);
      return run_offset(epochs[g][epoch], cycle, fine);
    endfunction

    // Finds the capture cycle and fine code whose time is exactly the target, or the
    // latest one before it when no code hits it. Counts from the base in use.
    function void cycle_for_time(int g, int epoch, time_ps_t target, output longint cycle, output int fine);
      epoch_t e;
      rebase_t r;
      time_ps_t relative;
      longint scaled;
      longint n;
      void'(settle(g, epoch));
      e = epochs[g][epoch];
      r = current_base(e);
      relative = target - e.anchor;
      scaled = longint'(relative) * 256 - longint'(r.base);
      n = scaled / longint'(r.period);
      cycle = r.start + n;
      fine = 0;
      for (int f = 63; f >= 0; f--) begin
        time_ps_t candidate;
        candidate = time_of(g, epoch, cycle, f);
        if (!earlier(target, candidate)) begin
          fine = f;
          break;
        end
      end
    endfunction

    // edges

    function void add_edge(int g, int pin, longint cycle, bit polarity, int fine, realtime launched, realtime begins);
      edge_t e;
      e.group = g;
      e.pin = pin;
      e.chip_pin = 2 * g + pin;
      e.epoch = current_epoch(g);
      e.cycle = cycle;
      e.polarity = polarity;
      e.fine = fine;
      e.launched = launched;
      e.begins = begins;
      e.open = 0;
      e.dropped = 0;
      e.at = 0;
      e.short_flag = 0;
      e.long_flag = 0;
      e.key = 0;
      e.serial = next_serial++;
      pending.push_back(e);
      group_edges[g].push_back(e);
    endfunction

    // Edges of the phase launched before a time and written, not lost at a full FIFO or a disable.
    function int launched_before(realtime at);
      int n;
      n = 0;
      foreach (pending[i])
        if (!pending[i].dropped && pending[i].launched < at)
          n++;
      return n;
    endfunction

    function int pending_count();
      int n;
      n = 0;
      foreach (pending[i])
        if (!pending[i].dropped)
          n++;
      return n;
    endfunction

    // Marks the last count edges of one pin, launched at or after from_time, as lost at a full FIFO.
    function void drop_last(int chip_pin, int count, realtime from_time);
      int marked;
      marked = 0;
      for (int i = pending.size() - 1; i >= 0 && marked < count; i--) begin
        if (pending[i].chip_pin == chip_pin && pending[i].launched >= from_time && !pending[i].dropped) begin
          pending[i].dropped = 1;
          dropped_serial[pending[i].serial] = 1;
          marked++;
        end
      end
      overflow_count[chip_pin] += count;
      if (count > 0)
        overflow_seen[chip_pin] = 1;
    endfunction

    // Edges of a group disabled while its pins send, sorted by the time at which their
    // capture cycle began against the spi_sclk edge of bit 55. Cycles from the first one
    // that may be cut off are open until the pins' edge counters tell how far the chip wrote.
    function void disable_cut(int g, realtime sampled);
      foreach (pending[i]) begin
        if (pending[i].group != g || pending[i].dropped)
          continue;
        if (pending[i].begins > sampled + DISABLE_CLOSED_NS) begin
          pending[i].dropped = 1;
          dropped_serial[pending[i].serial] = 1;
        end else if (pending[i].begins > sampled + DISABLE_WRITTEN_NS) begin
          pending[i].open = 1;
        end
      end
    endfunction

    function int open_edges(int chip_pin);
      int n;
      n = 0;
      foreach (pending[i])
        if (pending[i].chip_pin == chip_pin && pending[i].open)
          n++;
      return n;
    endfunction

    // What the pin's edge counter reads once every edge that is certainly written has been
    // normalized.
    function int unsigned written_count(int chip_pin);
      int unsigned n;
      n = pin_edges[chip_pin];
      foreach (pending[i])
        if (pending[i].chip_pin == chip_pin && !pending[i].dropped && !pending[i].open)
          n++;
      return n;
    endfunction

    // Each pin keeps the first written[pin] of its open edges and loses the rest. Words are
    // written up to some capture cycle and none after it, so the cycles that the two pins
    // leave for that last cycle must overlap.
    function string keep_open(int g, int written[2]);
      longint last_at_least;
      longint last_at_most;
      longint kept_cycle[2];
      longint lost_cycle[2];
      last_at_least = -1;
      last_at_most = 64'h7FFF_FFFF_FFFF_FFFF;
      for (int pin = 0; pin < 2; pin++) begin
        int n;
        n = 0;
        kept_cycle[pin] = -1;
        lost_cycle[pin] = -1;
        foreach (pending[i]) begin
          if (pending[i].chip_pin != 2 * g + pin || !pending[i].open)
            continue;
          pending[i].open = 0;
          if (n < written[pin]) begin
            kept_cycle[pin] = pending[i].cycle;
            if (pending[i].cycle > last_at_least)
              last_at_least = pending[i].cycle;
          end else begin
            pending[i].dropped = 1;
            dropped_serial[pending[i].serial] = 1;
            if (lost_cycle[pin] < 0)
              lost_cycle[pin] = pending[i].cycle;
            if (pending[i].cycle - 1 < last_at_most)
              last_at_most = pending[i].cycle - 1;
          end
          n++;
        end
      end
      if (last_at_least > last_at_most)
        return $sformatf("pin 0 wrote up to cycle %0d and lost cycle %0d, pin 1 wrote up to cycle %0d and lost cycle %0d",
                         kept_cycle[0], lost_cycle[0], kept_cycle[1], lost_cycle[1]);
      return "";
    endfunction

    // Every edge of the phase needs its epoch's anchor and k0, and no edge may be left open.
    function string unresolved();
      foreach (pending[i]) begin
        epoch_t e;
        bit settled;
        if (pending[i].open)
          return $sformatf("group %0d has edges that a disable left open", pending[i].group);
        settled = settle(pending[i].group, pending[i].epoch);
        e = epochs[pending[i].group][pending[i].epoch];
        if (!settled || !e.k0_known)
          return $sformatf("group %0d epoch %0d has no %s", pending[i].group, pending[i].epoch,
                           settled ? "k0" : {"anchor: ", settle_problem});
      end
      return "";
    endfunction

    function bit stored_latest(int p, bit [1:0] polarities, output time_ps_t at);
      bit found;
      found = 0;
      at = 0;
      if (polarities[0] && rise_valid[p]) begin
        at = rise_time[p];
        found = 1;
      end
      if (polarities[1] && fall_valid[p]) begin
        if (!found || earlier(at, fall_time[p]))
          at = fall_time[p];
        found = 1;
      end
      return found;
    endfunction

    // Window checks of one released edge against the store as it stood before it.
    function void check_windows(edge_t e, ref record_t out[$]);
      bit [1:0] arriving;
      bit [5:0] mask;
      time_ps_t stored;
      bit [5:0] own_mask;
      int own_index;
      int q;
      q = e.chip_pin;
      arriving = e.polarity ? 2'b01 : 2'b10;

      mask = 0;
      for (int w = 0; w < windows; w++) begin
        bit [5:0] c;
        int r;
        c = window_ctrl[q][w];
        r = ref_pin[q];
        if (!c[0] || (c[3:2] & arriving) == 0)
          continue;
        if (!stored_latest(r, c[5:4], stored))
          continue;
        if (c[1]) begin
          if (40'(e.at - stored) < 40'(window_bound[q][w]))
            mask[w] = 1;
        end else if (r != q && stored == e.at && window_bound[q][w] != 0) begin
          mask[w] = 1;
        end
      end
      // A pin that is its own reference gets one record, setup bit 0, with both kinds.
      own_mask = mask;
      own_index = out.size();
      if (mask != 0)
        out.push_back(make_record(KIND_WINDOW, q, e.polarity, 0, mask, 0, 0, e.at));

      for (int p = 0; p < PINS; p++) begin
        if (ref_pin[p] != q)
          continue;
        mask = 0;
        for (int w = 0; w < windows; w++) begin
          bit [5:0] c;
          c = window_ctrl[p][w];
          if (!c[0] || (c[5:4] & arriving) == 0)
            continue;
          if (!stored_latest(p, c[3:2], stored))
            continue;
          if (!c[1]) begin
            if (40'(e.at - stored) < 40'(window_bound[p][w]))
              mask[w] = 1;
          end else if (p != q && stored == e.at && window_bound[p][w] != 0) begin
            mask[w] = 1;
          end
        end
        if (p == q && mask != 0) begin
          if (own_mask != 0)
            out[own_index] = make_record(KIND_WINDOW, q, e.polarity, 0, own_mask | mask, 0, 0, e.at);
          else
            out.insert(own_index, make_record(KIND_WINDOW, q, e.polarity, 0, own_mask | mask, 0, 0, e.at));
          own_mask = own_mask | mask;
        end else if (mask != 0) begin
          out.push_back(make_record(KIND_WINDOW, p, e.polarity, 1, mask, 0, 0, e.at));
        end
      end

      if (e.polarity) begin
        rise_valid[q] = 1;
        rise_time[q] = e.at;
      end else begin
        fall_valid[q] = 1;
        fall_time[q] = e.at;
      end
    endfunction

    // Times, widths, rings and the release order of every edge of the phase, then the
    // records in the order the chip makes them.
    function void resolve();
      edge_t ordered[$];
      time_ps_t base;
      bit have_base;

      released.delete();
      expected.delete();
      have_base = 0;
      base = 0;

      foreach (pending[i]) begin
        edge_t e;
        e = pending[i];
        e.at = time_of(e.group, e.epoch, e.cycle, e.fine);
        pending[i] = e;
      end

      // pulse widths and rings, in each pin's own order
      for (int p = 0; p < PINS; p++) begin
        edge_t own[$];
        foreach (pending[i])
          if (pending[i].chip_pin == p && !pending[i].dropped)
            own.push_back(pending[i]);
        foreach (own[i]) begin
          edge_t e;
          longint unsigned offset;
          e = own[i];
          e.short_flag = 0;
          e.long_flag = 0;
          offset = offset_of(e.group, e.epoch, e.cycle, e.fine);
          if (width_has_previous[p] && width_previous_epoch[p] == e.epoch && width_previous_polarity[p] != e.polarity) begin
            longint unsigned gap;
            gap = offset - width_previous_offset[p];
            if (gap >= WIDTH_EXPIRY) begin
              // the pin's own time passed the previous edge by 2^38 ps
              e.long_flag = width_max[p] != 0;
            end else begin
              if (width_min[p] != 0 && gap < longint'(width_min[p]))
                e.short_flag = 1;
              if (width_max[p] != 0 && gap > longint'(width_max[p]))
                e.long_flag = 1;
            end
          end
          width_has_previous[p] = 1;
          width_previous_offset[p] = offset;
          width_previous_polarity[p] = e.polarity;
          width_previous_epoch[p] = e.epoch;
          ring[p][ring_index[p]] = {1'b1, e.polarity, e.short_flag, e.long_flag, 4'd0, e.at};
          ring_written[p][ring_index[p]] = 1;
          ring_log[p].push_back('{ring_index[p], ring[p][ring_index[p]], e.launched});
          ring_index[p] = (ring_index[p] + 1) % RING_ENTRIES;
          pin_edges[p]++;
          if (!have_base) begin
            base = e.at - 40'h40_0000_0000;
            have_base = 1;
          end
          ordered.push_back(e);
        end
      end

      foreach (ordered[i])
        ordered[i].key = {21'd0, 40'(ordered[i].at - base), 3'(ordered[i].chip_pin)};
      ordered.sort() with (item.key);

      foreach (ordered[i]) begin
        edge_t e;
        e = ordered[i];
        released.push_back(e);
        if (ctrl[CTRL_TRACE])
          expected.push_back(make_record(KIND_TRACE, e.chip_pin, e.polarity, 0, 0, e.long_flag, e.short_flag, e.at));
        if (ctrl[CTRL_WIDTH_RECORDS] && (e.long_flag || e.short_flag))
          expected.push_back(make_record(KIND_WIDTH, e.chip_pin, e.polarity, 0, 0, e.long_flag, e.short_flag, e.at));
        if (ctrl[CTRL_WINDOW_RECORDS])
          check_windows(e, expected);
        released_valid = 1;
        released_last = e.at;
      end
      edge_count += ordered.size();
      phase_edges = ordered.size();
      pending.delete();
    endfunction

    // Compares the records received in a phase with the expected ones. Records may be
    // missing only where drops are allowed. With bank_rule set, each run of received
    // records between two gaps must be one full bank.
    function comparison_t compare(const ref received_t got[$], input bit allow_drops, input bit bank_rule);
      comparison_t c;
      int j;
      int run;
      int gaps;
      c.matched = 0;
      c.dropped = 0;
      c.errors = 0;
      c.first_error = "";
      j = 0;
      run = 0;
      gaps = 0;
      foreach (got[i]) begin
        int k;
        k = j;
        while (k < expected.size() && !same_record(expected[k], got[i].data))
          k++;
        if (k == expected.size()) begin
          c.errors++;
          if (c.first_error == "")
            c.first_error = $sformatf("record %0d received at %0.1f ns is not expected here: %s; next expected %s",
                                      i, got[i].received, record_text(got[i].data),
                                      j < expected.size() ? record_text(expected[j]) : "none");
          continue;
        end
        if (k > j) begin
          if (!allow_drops) begin
            c.errors++;
            if (c.first_error == "")
              c.first_error = $sformatf("record %0d received at %0.1f ns: %0d expected records missing before it, first %s; received %s",
                                        i, got[i].received, k - j, record_text(expected[j]), record_text(got[i].data));
          end else if (bank_rule && (gaps == 0 ? run < BANK_RECORDS : run != BANK_RECORDS)) begin
            c.errors++;
            if (c.first_error == "")
              c.first_error = $sformatf("records dropped after a run of %0d received records, not after a full bank (record %0d at %0.1f ns)",
                                        run, i, got[i].received);
          end
          if (k > j) begin
            gaps++;
            run = 0;
          end
          c.dropped += k - j;
        end
        run++;
        c.matched++;
        j = k + 1;
      end
      if (j < expected.size()) begin
        if (!allow_drops) begin
          c.errors++;
          if (c.first_error == "")
            c.first_error = $sformatf("%0d expected records never received, first %s", expected.size() - j, record_text(expected[j]));
        end else if (bank_rule && (gaps == 0 ? run < BANK_RECORDS : run != BANK_RECORDS)) begin
          c.errors++;
          if (c.first_error == "")
            c.first_error = $sformatf("last %0d records dropped after a run of %0d received records, not after a full bank",
                                      expected.size() - j, run);
        end
        c.dropped += expected.size() - j;
      end
      return c;
    endfunction

    function void account(comparison_t c, int unsigned queue_drops);
      record_count += c.matched;
      drop_queue += queue_drops;
      drop_bank += c.dropped - queue_drops;
    endfunction

    // A ring read at read_time may return the entry's newest value or, when that value's
    // edge was launched less than settle ns before the read, the one it replaced.
    function bit ring_read_matches(int p, int entry, realtime read_time, realtime settle, bit [31:0] value,
                                   output ring_entry_t matched);
      ring_write_t newest;
      ring_write_t older;
      bit have_newest;
      bit have_older;
      have_newest = 0;
      have_older = 0;
      matched = 0;
      foreach (ring_log[p][i]) begin
        if (ring_log[p][i].entry != entry || ring_log[p][i].launched >= read_time)
          continue;
        older = newest;
        have_older = have_newest;
        newest = ring_log[p][i];
        have_newest = 1;
      end
      if (have_newest && newest.value[31:0] == value) begin
        matched = newest.value;
        return 1;
      end
      if (have_newest && have_older && read_time - newest.launched < settle && older.value[31:0] == value) begin
        matched = older.value;
        return 1;
      end
      return 0;
    endfunction

    // Latest time of any edge of the phase or of the last release, for anchor bounds.
    function bit latest_known_time(output time_ps_t at);
      bit found;
      found = released_valid;
      at = released_last;
      foreach (pending[i]) begin
        epoch_t e;
        time_ps_t t;
        if (!settle(pending[i].group, pending[i].epoch))
          continue;
        e = epochs[pending[i].group][pending[i].epoch];
        if (!e.k0_known)
          continue;
        t = time_of(pending[i].group, pending[i].epoch, pending[i].cycle, pending[i].fine);
        if (!found || earlier(at, t))
          at = t;
        found = 1;
      end
      return found;
    endfunction

  endclass

endpackage
