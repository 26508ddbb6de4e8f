// Time normalizer of one pin. Each FIFO word is extended to a COUNT_BITS
// count from its signed distance to the published count, and an edge of count
// C gets the time floor((A256 + (C - C0) x PERIOD + fine x BIN) / 256) mod
// 2^40, where a restart marker sets the base count C0, the anchor A256 in
// 1/256 ps and the period of its run. When the FIFO is empty we send a bound
// token with the published count minus one through the same four stages, so
// the pin's bound always uses the time base of the words ahead of it. A marker
// waits at the entry until the group releases it with the anchor that both
// pins take. After a PERIOD write while the group runs, the first word or
// bound token at or past the switch count waits in the count stage while a
// rebase token of that count goes ahead with the old period, and its exact
// time becomes the new A256 with the switch count as C0. The whole pipeline
// holds when advance is low.
module time_normalizer
  import tia_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       chip_rst_n,
  input  logic                       advance,
  input  logic                       head_valid,
  input  logic [FIFO_WORD_BITS-1:0]  head_word,
  input  logic                       fifo_idle,
  input  logic [COUNT_BITS-1:0]      published_count,
  input  logic [FIXED_BITS-1:0]      period,
  input  logic [FIXED_BITS-1:0]      restart_period,
  input  logic                       period_change,
  input  logic [COUNT_BITS-1:0]      switch_count,
  input  logic [FIXED_BITS-1:0]      bin,
  input  logic [TIME_BITS-1:0]       anchor,
  input  logic                       marker_release,
  input  logic [TIME_BITS-1:0]       restart_anchor,
  output logic                       entry_ready,
  output logic                       marker_waiting,
  output logic                       marker_taken,
  output logic                       last_edge_valid,
  output logic [TIME_BITS-1:0]       last_edge_time,
  output logic [1:0]                 token_kind,
  output logic                       token_polarity,
  output logic [TIME_BITS-1:0]       token_time,
  output logic [TIME_BITS-1:0]       pin_bound,
  output logic                       busy,
  output logic                       period_pending,
  output logic [COUNT_BITS-1:0]      base_anchor,
  output logic [COUNT_BITS-1:0]      base_count,
  output logic                       base_settled,
  output logic                       edge_normalized
);

  localparam int HIGH_BITS = COUNT_BITS - COARSE_BITS;
  localparam int FINE_BITS = EVENT_BITS - 2;

  // entry token
  logic [EVENT_BITS-1:0]   head_event;
  logic [COARSE_BITS-1:0]  head_coarse;
  logic [1:0]              entry_kind;
  logic                    head_marker;

  assign head_event = head_word[FIFO_WORD_BITS-1:COARSE_BITS];
  assign head_coarse = head_word[COARSE_BITS-1:0];

  // rebase_hold keeps the count stage and the entry while a rebase token
  // goes ahead. It comes from registers only, because entry_ready feeds the
  // FIFO's read issue.
  logic                    rebase_hold;

  assign head_marker = head_valid & !head_event[EVENT_BITS-1] & head_event[EVENT_BITS-2];
  assign entry_ready = (!head_marker | marker_release) & !rebase_hold;
  assign marker_waiting = head_marker & !marker_release & !busy;
  assign marker_taken = advance & head_marker & marker_release & !rebase_hold;

  always_comb begin
    entry_kind = TOKEN_NONE;
    if (head_valid) begin
      if (head_event[EVENT_BITS-1]) begin
        entry_kind = TOKEN_EDGE;
      end else if (head_event[EVENT_BITS-2] && marker_release) begin
        entry_kind = TOKEN_MARKER;
      end
    end else if (fifo_idle) begin
      entry_kind = TOKEN_BOUND;
    end
  end

  // count extension
  // The low bits are the coarse field itself. The high bits are those of the
  // published count, one more when the field is ahead across a wrap and one
  // less when it is behind across a wrap.
  logic [COARSE_BITS:0]    coarse_difference;
  logic                    coarse_ahead;
  logic                    coarse_wrapped;
  logic [HIGH_BITS-1:0]    published_high;
  logic [HIGH_BITS-1:0]    extended_high;
  logic [COUNT_BITS-1:0]   entry_count;

  assign coarse_difference = {1'b0, head_coarse} - {1'b0, published_count[COARSE_BITS-1:0]};
  assign coarse_ahead = !coarse_difference[COARSE_BITS-1];
  assign coarse_wrapped = coarse_difference[COARSE_BITS];
  assign published_high = published_count[COUNT_BITS-1:COARSE_BITS];

  always_comb begin
    if (coarse_ahead && coarse_wrapped) begin
      extended_high = published_high + HIGH_BITS'(1);
    end else if (!coarse_ahead && !coarse_wrapped) begin
      extended_high = published_high - HIGH_BITS'(1);
    end else begin
      extended_high = published_high;
    end
    if (head_valid) begin
      entry_count = {extended_high, head_coarse};
    end else begin
      entry_count = published_count;
    end
  end

  // switch count reached
  // Both counts lie within 2^23 of the published count, so the sign of the
  // 24-bit distance orders them. A bound token stands for the published count
  // minus one. The compare runs beside the count extension, not behind it.
  logic [COARSE_BITS-1:0]  word_distance;
  logic [COARSE_BITS-1:0]  bound_distance;
  logic                    entry_reached;

  assign word_distance = head_coarse - switch_count[COARSE_BITS-1:0];
  assign bound_distance = published_count[COARSE_BITS-1:0] + ~switch_count[COARSE_BITS-1:0];
  assign entry_reached = head_valid ? !word_distance[COARSE_BITS-1] : !bound_distance[COARSE_BITS-1];

  // count stage
  logic [1:0]             count_kind;
  logic                   count_polarity;
  logic [FINE_BITS-1:0]   count_fine;
  logic [COUNT_BITS-1:0]  count_value;
  logic                   count_reached;
  logic                   count_advance;
  logic                   rebase_pending;

  assign count_advance = advance & !rebase_hold;

  // A token is checked against the switch count only from the cycle in which
  // the count is set, since an older one may still be on switch_count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_kind <= TOKEN_NONE;
      count_reached <= 1'b0;
    end else if (count_advance) begin
      count_kind <= entry_kind;
      count_reached <= entry_reached & (rebase_pending | period_change);
    end
  end

  always_ff @(posedge clk) begin
    if (count_advance) begin
      count_polarity <= head_event[EVENT_BITS-2];
      count_fine <= head_valid ? head_event[FINE_BITS-1:0] : '0;
      count_value <= entry_count;
    end
  end

  // rebase
  // The first word or bound token at or past the switch count waits in the
  // count stage while the rebase token, of the switch count and fine 0, goes
  // down with the old period. The token sets the base count as it enters the
  // difference stage, the new period as it enters the product stage and its
  // exact time as the anchor as it enters the time stage, just ahead of the
  // word behind it. A marker taken after the write ends the pending change
  // when it carries the new period, since its run then starts on it; one
  // decided before the write carries the old one and its run still moves.
  logic  count_word;
  logic  rebase_issue;
  logic  difference_rebase;
  logic  product_rebase;
  logic  marker_current;

  assign count_word = (count_kind == TOKEN_EDGE) | (count_kind == TOKEN_BOUND);
  assign rebase_issue = rebase_pending & count_reached & count_word;
  assign rebase_hold = rebase_issue | difference_rebase;
  assign marker_current = restart_period == period;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rebase_pending <= 1'b0;
    end else if (marker_taken && marker_current) begin
      rebase_pending <= 1'b0;
    end else if (period_change) begin
      rebase_pending <= 1'b1;
    end else if (advance && rebase_issue) begin
      rebase_pending <= 1'b0;
    end
  end

  assign period_pending = rebase_pending | difference_rebase | product_rebase;

  // difference stage
  // A bound token carries the published count P, and P + ~C0 is P - 1 - C0.
  // It is negative only while P equals C0, just after a marker, and is then
  // clamped so that the bound is the anchor itself. Edges seen before any
  // marker since the group reset have no base and are dropped. While the
  // count stage holds, bubbles follow the rebase token.
  logic [COUNT_BITS-1:0]  marker_base;
  logic                   based;
  logic [COUNT_BITS-1:0]  difference_operand;
  logic [COUNT_BITS-1:0]  difference_sum;
  logic                   bound_clamped;
  logic [1:0]             difference_kind;
  logic                   difference_polarity;
  logic [FINE_BITS-1:0]   difference_fine;
  logic [COUNT_BITS-1:0]  difference_value;

  assign difference_operand = rebase_issue ? switch_count : count_value;
  assign difference_sum = difference_operand + ~marker_base + COUNT_BITS'((count_kind != TOKEN_BOUND) | rebase_issue);
  assign bound_clamped = (count_kind == TOKEN_BOUND) & !rebase_issue & (count_value == marker_base);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_base <= '0;
      based <= 1'b0;
      difference_kind <= TOKEN_NONE;
      difference_rebase <= 1'b0;
    end else if (advance) begin
      if (rebase_issue) begin
        marker_base <= switch_count;
      end else if (count_kind == TOKEN_MARKER) begin
        marker_base <= count_value;
        based <= 1'b1;
      end
      if (rebase_hold) begin
        difference_kind <= TOKEN_NONE;
      end else if (count_kind == TOKEN_EDGE && !based) begin
        difference_kind <= TOKEN_NONE;
      end else begin
        difference_kind <= count_kind;
      end
      difference_rebase <= rebase_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      difference_polarity <= count_polarity;
      difference_fine <= rebase_issue ? '0 : count_fine;
      difference_value <= bound_clamped ? '0 : difference_sum;
    end
  end

  // product stage
  // The period is recoded as radix-4 Booth digits (-2 to 2), one row each. A
  // negative row enters inverted, with its missing +1 collected in a
  // correction row. Those rows, the fine code times the bin and the anchor
  // with its fraction go into one carry-save tree, and only its sum and carry
  // vectors are registered. Rows are cut at bit COUNT_BITS - 1, since the time
  // is taken modulo 2^40. The period is the pin's own copy, set by a marker or
  // a rebase token, so the tree starts at a register beside it.
  localparam int DIGITS = FIXED_BITS / 2 + 1;
  localparam int FINE_ROWS = FINE_BITS;
  localparam int ROWS = DIGITS + 1 + FINE_ROWS + 1;
  localparam int LEVELS = tree_levels(ROWS);

  function automatic int next_rows(input int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int tree_levels(input int rows);
    int level;
    int count;
    level = 0;
    count = rows;
    while (count > 2) begin
      count = next_rows(count);
      level++;
    end
    return level;
  endfunction

  logic [COUNT_BITS-1:0]                      anchor_fixed;
  logic [FIXED_BITS-1:0]                      period_in_use;
  logic [FIXED_BITS-1:0]                      marker_period;
  logic [FIXED_BITS+2:0]                      period_digits;
  logic [ROWS-1:0][COUNT_BITS-1:0]            product_rows;
  logic [COUNT_BITS-1:0]                      tree_sum;
  logic [COUNT_BITS-1:0]                      tree_carry;
  logic [1:0]                                 product_kind;
  logic                                       product_polarity;
  logic [COUNT_BITS-1:0]                      product_sum;
  logic [COUNT_BITS-1:0]                      product_carry;

  // Digit d looks at period bits 2d + 1, 2d and 2d - 1, with a zero below
  // bit 0 and two above bit 23 so that the period stays unsigned.
  assign period_digits = {2'b00, period_in_use, 1'b0};

  // rows
  always_comb begin
    logic [2:0]             digit_bits;
    logic                   digit_one;
    logic                   digit_two;
    logic                   digit_negative;
    logic [COUNT_BITS-1:0]  magnitude;
    logic [COUNT_BITS-1:0]  correction;

    correction = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      digit_bits = period_digits[2 * digit +: 3];
      digit_one = digit_bits[1] ^ digit_bits[0];
      digit_two = (digit_bits == 3'b100) | (digit_bits == 3'b011);
      digit_negative = digit_bits[2];
      if (digit_one) begin
        magnitude = difference_value;
      end else if (digit_two) begin
        magnitude = difference_value << 1;
      end else begin
        magnitude = '0;
      end
      product_rows[digit] = (digit_negative ? ~magnitude : magnitude) << (2 * digit);
      correction[2 * digit] = digit_negative;
    end
    product_rows[DIGITS] = correction;
    for (int row = 0; row < FINE_ROWS; row++) begin
      product_rows[DIGITS + 1 + row] = {{(COUNT_BITS - FIXED_BITS){1'b0}}, bin & {FIXED_BITS{difference_fine[row]}}} << row;
    end
    product_rows[ROWS-1] = anchor_fixed;
  end

  // carry-save tree
  // Each level turns every three rows into a sum row and a carry row and
  // passes the one or two rows left over. The levels are kept in local
  // variables of one block, because a module-level array written level by
  // level becomes a scheduling loop in Verilator and dominates simulation.
  always_comb begin
    logic [COUNT_BITS-1:0]  level_rows [ROWS];
    logic [COUNT_BITS-1:0]  next_level [ROWS];
    logic [COUNT_BITS-1:0]  first;
    logic [COUNT_BITS-1:0]  second;
    logic [COUNT_BITS-1:0]  third;
    int                     count;

    for (int row = 0; row < ROWS; row++) begin
      level_rows[row] = product_rows[row];
    end
    count = ROWS;

    for (int level = 0; level < LEVELS; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        next_level[row] = '0;
      end
      for (int triple = 0; triple < ROWS / 3; triple++) begin
        if (triple < count / 3) begin
          first = level_rows[3 * triple];
          second = level_rows[3 * triple + 1];
          third = level_rows[3 * triple + 2];
          next_level[2 * triple] = first ^ second ^ third;
          next_level[2 * triple + 1] = ((first & second) | (first & third) | (second & third)) << 1;
        end
      end
      for (int rest = 0; rest < 2; rest++) begin
        if (rest < count % 3) begin
          next_level[2 * (count / 3) + rest] = level_rows[3 * (count / 3) + rest];
        end
      end
      level_rows = next_level;
      count = next_rows(count);
    end

    tree_sum = level_rows[0];
    tree_carry = level_rows[1];
  end

  // A marker loads the group's restart anchor and its run's period as it
  // enters this stage, so the word right behind it already uses them. The
  // period is the one that the group held at its decision, taken with the
  // marker at the entry, so both pins start the run on the same period.
  logic [COUNT_BITS-1:0]  time_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_period <= PERIOD_RESET;
    end else if (marker_taken) begin
      marker_period <= restart_period;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor_fixed <= '0;
      period_in_use <= PERIOD_RESET;
      product_kind <= TOKEN_NONE;
      product_rebase <= 1'b0;
    end else if (advance) begin
      if (difference_kind == TOKEN_MARKER) begin
        anchor_fixed <= {restart_anchor, {FRACTION_BITS{1'b0}}};
        period_in_use <= marker_period;
      end else if (difference_rebase) begin
        period_in_use <= period;
      end
      if (product_rebase) begin
        anchor_fixed <= time_sum;
      end
      product_kind <= difference_kind;
      product_rebase <= difference_rebase;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      product_polarity <= difference_polarity;
      product_sum <= tree_sum;
      product_carry <= tree_carry;
    end
  end

  // time stage
  // A marker's own time is its anchor. A rebase token leaves as a bubble.
  logic [1:0]             time_kind;
  logic                   time_polarity;
  logic [TIME_BITS-1:0]   time_value;

  assign time_sum = product_sum + product_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_kind <= TOKEN_NONE;
    end else if (advance) begin
      time_kind <= product_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      time_polarity <= product_polarity;
      if (product_kind == TOKEN_MARKER) begin
        time_value <= anchor_fixed[COUNT_BITS-1:FRACTION_BITS];
      end else begin
        time_value <= time_sum[COUNT_BITS-1:FRACTION_BITS];
      end
    end
  end

  assign token_kind = time_kind;
  assign token_polarity = time_polarity;
  assign token_time = time_value;

  // pin bound
  // latest is a lower bound on every word of the pin not yet past this
  // stage: later edges of a pin are never earlier, a marker's time is its
  // anchor, and a bound token follows every word of a count below its own.
  // While a new anchor waits for its marker, the bound is also held at or
  // below that anchor, and before the first marker it is the anchor alone.
  // The proposal that the top put on anchor_time at the latest marker tells
  // us when a new restart is on its way, since the anchor that the marker
  // loads can be later than the proposal.
  logic [TIME_BITS-1:0]  latest;
  logic                  run_valid;
  logic                  restart_pending;
  logic [TIME_BITS-1:0]  taken_proposal;

  assign restart_pending = (anchor != taken_proposal)
                         | head_marker
                         | (count_kind == TOKEN_MARKER)
                         | (difference_kind == TOKEN_MARKER)
                         | (product_kind == TOKEN_MARKER)
                         | (time_kind == TOKEN_MARKER);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_proposal <= '0;
    end else if (marker_taken) begin
      taken_proposal <= anchor;
    end
  end

  // last edge of the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_edge_valid <= 1'b0;
      last_edge_time <= '0;
    end else if (advance) begin
      if (time_kind == TOKEN_EDGE) begin
        last_edge_valid <= 1'b1;
        last_edge_time <= time_value;
      end else if (time_kind == TOKEN_MARKER) begin
        last_edge_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latest <= '0;
      run_valid <= 1'b0;
      pin_bound <= '0;
    end else begin
      if (advance) begin
        if (time_kind == TOKEN_EDGE) begin
          latest <= time_value;
        end else if (time_kind == TOKEN_MARKER) begin
          latest <= time_value;
          run_valid <= 1'b1;
        end else if (time_kind == TOKEN_BOUND && time_before(latest, time_value)) begin
          latest <= time_value;
        end
      end
      if (!run_valid) begin
        pin_bound <= anchor;
      end else if (restart_pending && time_before(anchor, latest)) begin
        pin_bound <= anchor;
      end else begin
        pin_bound <= latest;
      end
    end
  end

  // activity
  assign busy = (count_kind == TOKEN_EDGE)
              | (count_kind == TOKEN_MARKER)
              | (difference_kind == TOKEN_EDGE)
              | (difference_kind == TOKEN_MARKER)
              | (product_kind == TOKEN_EDGE)
              | (product_kind == TOKEN_MARKER)
              | (time_kind == TOKEN_EDGE)
              | (time_kind == TOKEN_MARKER)
              | rebase_issue
              | difference_rebase
              | product_rebase;

  // time base in use
  // It is settled while no marker or rebase token is part way through
  // loading it and no change is pending, and not before the first marker
  // after a group reset.
  assign base_anchor = anchor_fixed;
  assign base_count = marker_base;
  assign base_settled = based
                      & !period_pending
                      & !(head_marker & marker_release)
                      & (count_kind != TOKEN_MARKER)
                      & (difference_kind != TOKEN_MARKER);

  // The edge count lives on the ungated clock under the chip reset, so this
  // strobe is kept out of the group reset.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      edge_normalized <= 1'b0;
    end else begin
      edge_normalized <= advance & (time_kind == TOKEN_EDGE);
    end
  end

endmodule
