// Violation and trace records of the checked edge stream, queued and written
// into two record banks in turn. The queue keeps whole edges and counts its
// room in records: an arriving edge keeps as many of its records, in their
// order, as there is room for, and the head edge gives out one record per
// cycle. The filled bank goes to the result port whenever the port is idle,
// and the other bank is then filled from address 0.
module record_writer
  import tia_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          chk_valid,
  input  logic [TIME_BITS-1:0]          chk_time,
  input  logic [2:0]                    chk_pin,
  input  logic                          chk_pol,
  input  logic [1:0]                    chk_width,
  input  logic [PINS*WINDOW_LIMIT-1:0]  chk_masks,

  input  logic                          trace_enable,
  input  logic                          width_enable,
  input  logic                          window_enable,

  input  logic                          drain_idle,
  input  logic                          drain_read,
  input  logic [7:0]                    drain_address,
  output logic                          drain_start,
  output logic [8:0]                    drain_count,
  // A read in cycle n shows its record on drain_data from cycle n + 2 until
  // the next read of that bank.
  output logic [RECORD_BITS-1:0]        drain_data,

  output logic [31:0]                   record_count,
  output logic [31:0]                   drop_queue,
  output logic [31:0]                   drop_bank
);

  localparam int QUEUE_INDEX_BITS = $clog2(RECORD_QUEUE_DEPTH);
  localparam int QUEUE_COUNT_BITS = QUEUE_INDEX_BITS + 1;
  localparam int EDGE_RECORD_BITS = 4;
  localparam int POSITIONS = 3 + PINS;
  localparam int MASK_BITS = PINS * WINDOW_LIMIT;

  // records of the checked edge
  logic                        trace_present;
  logic                        width_present;
  logic [PINS-1:0]             window_present;
  logic [EDGE_RECORD_BITS-1:0] record_total;

  assign trace_present = chk_valid & trace_enable;
  assign width_present = chk_valid & width_enable & (|chk_width);

  for (genvar p = 0; p < PINS; p++) begin : window_records
    assign window_present[p] = chk_valid & window_enable & (|chk_masks[WINDOW_LIMIT*p +: WINDOW_LIMIT]);
  end

  // The window records are counted as a tree of pairs, not one chain of adds.
  logic [PINS/2-1:0][1:0]      pair_records;
  logic [PINS/4-1:0][2:0]      quad_records;

  always_comb begin
    for (int i = 0; i < PINS / 2; i++) begin
      pair_records[i] = 2'(window_present[2 * i]) + 2'(window_present[2 * i + 1]);
    end
    for (int i = 0; i < PINS / 4; i++) begin
      quad_records[i] = 3'(pair_records[2 * i]) + 3'(pair_records[2 * i + 1]);
    end
    record_total = EDGE_RECORD_BITS'(quad_records[0]) + EDGE_RECORD_BITS'(quad_records[1])
                 + EDGE_RECORD_BITS'(2'(trace_present) + 2'(width_present));
  end

  // queue room
  logic [QUEUE_COUNT_BITS-1:0] queue_count;
  logic                        queue_leaving;
  logic [QUEUE_COUNT_BITS-1:0] queue_room;
  logic [EDGE_RECORD_BITS-1:0] admitted;
  logic                        edge_write;

  assign queue_leaving = queue_count != '0;

  // The record that leaves in this cycle frees its place for this cycle's
  // arrivals, so the first record of an edge always finds room.
  assign queue_room = QUEUE_COUNT_BITS'(RECORD_QUEUE_DEPTH) - queue_count + QUEUE_COUNT_BITS'(queue_leaving);
  assign admitted = (QUEUE_COUNT_BITS'(record_total) > queue_room) ? EDGE_RECORD_BITS'(queue_room) : record_total;
  assign edge_write = trace_present | width_present | (|window_present);

  // edge entries
  logic [TIME_BITS-1:0]        entry_time     [RECORD_QUEUE_DEPTH];
  logic                        entry_rising   [RECORD_QUEUE_DEPTH];
  logic [2:0]                  entry_pin      [RECORD_QUEUE_DEPTH];
  logic [1:0]                  entry_width    [RECORD_QUEUE_DEPTH];
  logic                        entry_trace    [RECORD_QUEUE_DEPTH];
  logic                        entry_pulse    [RECORD_QUEUE_DEPTH];
  logic [MASK_BITS-1:0]        entry_masks    [RECORD_QUEUE_DEPTH];
  logic [PINS-1:0]             entry_windows  [RECORD_QUEUE_DEPTH];
  logic [EDGE_RECORD_BITS-1:0] entry_records  [RECORD_QUEUE_DEPTH];
  logic [QUEUE_INDEX_BITS-1:0] write_pointer;
  logic [QUEUE_INDEX_BITS-1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (edge_write) begin
      entry_time[write_pointer] <= chk_time;
      entry_rising[write_pointer] <= chk_pol;
      entry_pin[write_pointer] <= chk_pin;
      entry_width[write_pointer] <= chk_width;
      entry_trace[write_pointer] <= trace_present;
      entry_pulse[write_pointer] <= width_present;
      entry_masks[write_pointer] <= window_enable ? chk_masks : '0;
      entry_windows[write_pointer] <= window_present;
      entry_records[write_pointer] <= admitted;
    end
  end

  // head edge
  logic [TIME_BITS-1:0]        head_time;
  logic                        head_rising;
  logic [2:0]                  head_pin;
  logic [1:0]                  head_width;
  logic                        head_trace;
  logic                        head_pulse;
  logic [MASK_BITS-1:0]        head_masks;
  logic [EDGE_RECORD_BITS-1:0] head_records;
  logic [PINS-1:0]             head_windows;
  logic [PINS-1:0]             head_others;
  logic [POSITIONS-1:0]        head_pending;
  logic [POSITIONS-1:0]        head_choice;
  logic [POSITIONS-1:0]        emitted_positions;
  logic [EDGE_RECORD_BITS-1:0] emitted_count;
  logic                        head_last;

  assign head_time = entry_time[read_pointer];
  assign head_rising = entry_rising[read_pointer];
  assign head_pin = entry_pin[read_pointer];
  assign head_width = entry_width[read_pointer];
  assign head_trace = entry_trace[read_pointer];
  assign head_pulse = entry_pulse[read_pointer];
  assign head_masks = entry_masks[read_pointer];
  assign head_records = entry_records[read_pointer];

  assign head_windows = entry_windows[read_pointer];

  // record order: trace, pulse width, own pin, then the other pins upwards
  assign head_others = head_windows & ~(PINS'(1) << head_pin);
  assign head_pending = {head_others, head_windows[head_pin], head_pulse, head_trace} & ~emitted_positions;
  assign head_choice = head_pending & (~head_pending + POSITIONS'(1));
  assign head_last = emitted_count + EDGE_RECORD_BITS'(1) == head_records;

  // record of the head
  logic                   choose_edge_record;
  logic                   choose_other;
  logic [2:0]             other_pin;
  logic [2:0]             record_pin;
  logic [WINDOW_LIMIT-1:0] own_masks;
  logic [WINDOW_LIMIT-1:0] record_masks;
  logic [RECORD_BITS-1:0] record_next;

  assign choose_edge_record = head_choice[0] | head_choice[1];
  assign choose_other = |head_choice[POSITIONS-1:3];

  always_comb begin
    other_pin = '0;
    for (int p = 0; p < PINS; p++) begin
      if (head_choice[3 + p]) begin
        other_pin = other_pin | 3'(p);
      end
    end
  end

  assign record_pin = choose_other ? other_pin : head_pin;

  // The masks are picked by the one-hot choice itself, so they need not wait
  // for the chosen pin's number.
  assign own_masks = head_masks[WINDOW_LIMIT*head_pin +: WINDOW_LIMIT];

  always_comb begin
    record_masks = choose_other ? '0 : own_masks;
    for (int p = 0; p < PINS; p++) begin
      if (head_choice[3 + p]) begin
        record_masks = record_masks | head_masks[WINDOW_LIMIT*p +: WINDOW_LIMIT];
      end
    end
  end

  always_comb begin
    record_next = '0;
    record_next[63:62] = {head_choice[0], head_choice[1]};
    record_next[61:59] = record_pin;
    record_next[58] = head_rising;
    record_next[57] = choose_other;
    record_next[56:51] = choose_edge_record ? '0 : record_masks;
    record_next[50:49] = choose_edge_record ? head_width : '0;
    record_next[TIME_BITS-1:0] = head_time;
  end

  // queue state
  logic [EDGE_RECORD_BITS-1:0] queue_dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      emitted_positions <= '0;
      emitted_count <= '0;
      queue_dropped <= '0;
    end else begin
      queue_count <= queue_count - QUEUE_COUNT_BITS'(queue_leaving) + QUEUE_COUNT_BITS'(admitted);
      queue_dropped <= record_total - admitted;
      if (edge_write) begin
        write_pointer <= write_pointer + QUEUE_INDEX_BITS'(1);
      end
      if (queue_leaving && head_last) begin
        read_pointer <= read_pointer + QUEUE_INDEX_BITS'(1);
        emitted_positions <= '0;
        emitted_count <= '0;
      end else if (queue_leaving) begin
        emitted_positions <= emitted_positions | head_choice;
        emitted_count <= emitted_count + EDGE_RECORD_BITS'(1);
      end
    end
  end

  // record to the bank
  logic                   record_valid;
  logic [RECORD_BITS-1:0] record_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= queue_leaving;
    end
  end

  always_ff @(posedge clk) begin
    record_data <= record_next;
  end

  // bank swap and fill
  logic       bank_active;
  logic [8:0] bank_fill;
  logic       bank_swap;
  logic       bank_full;
  logic       bank_write;
  logic       bank_drop;
  logic       write_bank;
  logic [7:0] write_address;

  // drain_idle still reads high in the cycle of drain_start, so that cycle
  // must not swap again.
  assign bank_swap = drain_idle & ~drain_start & (bank_fill != '0);
  assign bank_full = bank_fill[8];
  assign bank_write = record_valid & (bank_swap | ~bank_full);
  assign bank_drop = record_valid & ~bank_swap & bank_full;
  assign write_bank = bank_active ^ bank_swap;
  assign write_address = bank_swap ? '0 : bank_fill[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_active <= 1'b0;
      bank_fill <= '0;
      drain_start <= 1'b0;
      drain_count <= '0;
    end else begin
      drain_start <= bank_swap;
      if (bank_swap) begin
        bank_active <= ~bank_active;
        drain_count <= bank_fill;
        bank_fill <= 9'(bank_write);
      end else begin
        bank_fill <= bank_fill + 9'(bank_write);
      end
    end
  end

  // counters
  // bank counter step, split at bit 16 with the carry from an AND of the lower half
  function automatic logic [31:0] count_step(input logic [31:0] count, input logic step);
    logic carry;
    carry = step & (&count[15:0]);
    return {count[31:16] + 16'(carry), count[15:0] + 16'(step)};
  endfunction

  // The bank counters take their increments from a register, one cycle after
  // the write or drop, to keep the bank state off their 32-bit carries.
  logic  counted_write;
  logic  counted_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted_write <= 1'b0;
      counted_drop <= 1'b0;
      record_count <= '0;
      drop_queue <= '0;
      drop_bank <= '0;
    end else begin
      counted_write <= bank_write;
      counted_drop <= bank_drop;
      record_count <= count_step(record_count, counted_write);
      drop_queue <= drop_queue + 32'(queue_dropped);
      drop_bank <= count_step(drop_bank, counted_drop);
    end
  end

  // banks
  logic [RECORD_BITS-1:0] read_data     [2];
  logic [RECORD_BITS-1:0] read_register [2];

  for (genvar b = 0; b < 2; b++) begin : record_bank
    logic write_here;
    logic read_here;

    assign write_here = bank_write & (write_bank == 1'(b));
    assign read_here = drain_read & (bank_active != 1'(b));

    sram_1p_256x64 u_sram (
      .clk        (clk),
      .enable     (write_here | read_here),
      .write      (write_here),
      .address    (write_here ? write_address : drain_address),
      .write_data (record_data),
      .read_data  (read_data[b])
    );

    // The macro's slow clock-to-output takes most of the cycle, so its data
    // land in this register with no logic in front.
    logic [RECORD_BITS-1:0] read_held;

    always_ff @(posedge clk) begin
      read_held <= read_data[b];
    end

    assign read_register[b] = read_held;
  end

  assign drain_data = bank_active ? read_register[0] : read_register[1];

endmodule
