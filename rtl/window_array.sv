// Setup and hold window checks of the released edge stream.
// We keep the last rising and last falling time of every pin. Stage one
// subtracts the arriving time from all sixteen stored times and writes the
// arriving edge into the store on the same clock, so the next edge already
// sees it and needs no bypass. Stage two picks, for each window, the distance
// of its kind and polarities and compares it with the window's bound.
module window_array
  import tia_pkg::*;
#(
  parameter int WINDOWS_PER_PIN = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          rel_valid,
  input  logic [TIME_BITS-1:0]          rel_time,
  input  logic [2:0]                    rel_pin,
  input  logic                          rel_pol,
  input  logic [1:0]                    rel_width,
  input  logic [TIME_BITS-1:0]          chip_time,

  input  logic                          reg_write,
  input  logic [9:0]                    reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic [31:0]                   reg_rdata,

  output logic                          chk_valid,
  output logic [TIME_BITS-1:0]          chk_time,
  output logic [2:0]                    chk_pin,
  output logic                          chk_pol,
  output logic [1:0]                    chk_width,
  output logic [PINS*WINDOW_LIMIT-1:0]  chk_masks
);

  // Unsigned compare of two bounds, from 8-bit compares joined at the top.
  function automatic logic bound_below(input logic [BOUND_BITS-1:0] value, input logic [BOUND_BITS-1:0] limit);
    logic [2:0] less;
    logic [2:0] equal;
    for (int i = 0; i < 3; i++) begin
      less[i] = value[8*i +: 8] < limit[8*i +: 8];
      equal[i] = value[8*i +: 8] == limit[8*i +: 8];
    end
    return less[2] | (equal[2] & (less[1] | (equal[1] & less[0])));
  endfunction

  // register space 0x100 to 0x17F
  logic       window_space;
  logic [2:0] register_pin;
  logic [3:0] register_offset;

  assign window_space = reg_addr[9:7] == 3'b010;
  assign register_pin = reg_addr[6:4];
  assign register_offset = reg_addr[3:0];

  // decoded write
  // A write lands one cycle after the bus presents it. The decode of the
  // bus address would otherwise reach the enables of every window register
  // in the same cycle.
  logic [PINS-1:0]                       reference_write;
  logic [PINS-1:0][WINDOWS_PER_PIN-1:0]  control_write;
  logic [PINS-1:0][WINDOWS_PER_PIN-1:0]  bound_write;
  logic [BOUND_BITS-1:0]                 write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_write <= '0;
      control_write <= '0;
      bound_write <= '0;
      write_data <= '0;
    end else begin
      for (int p = 0; p < PINS; p++) begin
        reference_write[p] <= reg_write & window_space & (register_pin == 3'(p)) & (register_offset == 4'd0);
        for (int w = 0; w < WINDOWS_PER_PIN; w++) begin
          control_write[p][w] <= reg_write & window_space & (register_pin == 3'(p)) & (register_offset == 4'(2 * w + 1));
          bound_write[p][w] <= reg_write & window_space & (register_pin == 3'(p)) & (register_offset == 4'(2 * w + 2));
        end
      end
      if (reg_write) begin
        write_data <= reg_wdata[BOUND_BITS-1:0];
      end
    end
  end

  logic [2:0]            reference_pin  [PINS];
  logic [5:0]            window_control [PINS][WINDOWS_PER_PIN];
  logic [BOUND_BITS-1:0] window_bound   [PINS][WINDOWS_PER_PIN];

  for (genvar p = 0; p < PINS; p++) begin : pin_registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reference_pin[p] <= 3'(p ^ 1);
      end else if (reference_write[p]) begin
        reference_pin[p] <= write_data[2:0];
      end
    end

    for (genvar w = 0; w < WINDOWS_PER_PIN; w++) begin : window_registers
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          window_control[p][w] <= '0;
          window_bound[p][w] <= '0;
        end else begin
          if (control_write[p][w]) begin
            window_control[p][w] <= write_data[5:0];
          end
          if (bound_write[p][w]) begin
            window_bound[p][w] <= write_data;
          end
        end
      end
    end
  end

  // register read
  localparam int INDEX_BITS = $clog2(WINDOWS_PER_PIN);

  logic [3:0] window_offset;
  logic [2:0] window_index;

  assign window_offset = register_offset - 4'd1;
  assign window_index = window_offset[3:1];

  always_comb begin
    reg_rdata = '0;
    if (window_space && register_offset == 4'd0) begin
      reg_rdata[2:0] = reference_pin[register_pin];
    end else if (window_space && window_index < 3'(WINDOWS_PER_PIN) && !window_offset[0]) begin
      reg_rdata[5:0] = window_control[register_pin][window_index[INDEX_BITS-1:0]];
    end else if (window_space && window_index < 3'(WINDOWS_PER_PIN)) begin
      reg_rdata[BOUND_BITS-1:0] = window_bound[register_pin][window_index[INDEX_BITS-1:0]];
    end
  end

  // released edge
  logic                 edge_valid;
  logic [TIME_BITS-1:0] edge_time;
  logic [2:0]           edge_pin;
  logic                 edge_rising;
  logic [1:0]           edge_width;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= rel_valid;
    end
  end

  // upper time bits of the edge less one, for the distance test below
  logic [TIME_BITS-BOUND_BITS-1:0] edge_high_less;

  always_ff @(posedge clk) begin
    edge_time <= rel_time;
    edge_high_less <= rel_time[TIME_BITS-1:BOUND_BITS] - 1'b1;
    edge_pin <= rel_pin;
    edge_rising <= rel_pol;
    edge_width <= rel_width;
  end

  // stored edges and distances
  // The registers stand in the generate blocks below, one vector each, so
  // that synthesis and the RTL give their flops the same names.
  logic [TIME_BITS-1:0]  stored_time    [PINS][2];
  logic                  stored_valid   [PINS][2];
  logic                  last_falling   [PINS];
  logic [BOUND_BITS-1:0] distance_low   [PINS][2];
  logic                  distance_near  [PINS][2];
  logic                  distance_zero  [PINS][2];
  logic                  later_falling  [PINS];

  for (genvar p = 0; p < PINS; p++) begin : pin_store
    logic pin_edge;

    assign pin_edge = edge_valid & (edge_pin == 3'(p));

    always_ff @(posedge clk) begin
      if (pin_edge) begin
        last_falling[p] <= ~edge_rising;
      end
      later_falling[p] <= last_falling[p];
    end

    for (genvar r = 0; r < 2; r++) begin : polarity_store
      logic                  store;
      logic [2:0]            age_epochs;
      logic [TIME_BITS-1:0]  distance;
      logic [TIME_BITS-1:0]  time_held;
      logic                  valid_held;
      logic [BOUND_BITS-1:0] low_held;
      logic                  near_held;
      logic                  zero_held;

      assign stored_time[p][r] = time_held;
      assign stored_valid[p][r] = valid_held;
      assign distance_low[p][r] = low_held;
      assign distance_near[p][r] = near_held;
      assign distance_zero[p][r] = zero_held;

      // polarity index 0 holds the rising edge, 1 the falling edge
      assign store = pin_edge & (edge_rising == (r == 0));
      assign age_epochs = chip_time[TIME_BITS-1 -: 3] - stored_time[p][r][TIME_BITS-1 -: 3];
      assign distance = edge_time - stored_time[p][r];

      always_ff @(posedge clk) begin
        if (store) begin
          time_held <= edge_time;
        end
      end

      // The age is counted in steps of 2^37 ps from the top three bits, so
      // the valid bit falls between 2^38 and 1.5 x 2^38 ps after the edge.
      // No check can tell this from exactly 2^38: a checked distance is below
      // 2^24 ps, and released edges trail chip time by far less than 2^37 ps.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid_held <= 1'b0;
        end else if (store) begin
          valid_held <= 1'b1;
        end else if (age_epochs == 3'd3) begin
          valid_held <= 1'b0;
        end
      end

      // The distance is below 2^24 ps when the upper bits are equal with no
      // borrow from the lower ones, or one apart with a borrow. We test that
      // by equality rather than wait for the full 40-bit difference.
      logic low_borrow;
      logic high_equal;
      logic high_next;

      assign low_borrow = bound_below(edge_time[BOUND_BITS-1:0], stored_time[p][r][BOUND_BITS-1:0]);
      assign high_equal = edge_time[TIME_BITS-1:BOUND_BITS] == stored_time[p][r][TIME_BITS-1:BOUND_BITS];
      assign high_next = edge_high_less == stored_time[p][r][TIME_BITS-1:BOUND_BITS];

      always_ff @(posedge clk) begin
        low_held <= distance[BOUND_BITS-1:0];
        near_held <= valid_held & (low_borrow ? high_next : high_equal);
        zero_held <= valid_held & (edge_time == time_held);
      end
    end
  end

  // arriving edge in stage two
  logic                 check_valid;
  logic [TIME_BITS-1:0] check_time;
  logic [2:0]           check_pin;
  logic                 check_rising;
  logic [1:0]           check_width;
  logic [2:0]           check_reference;
  logic [PINS-1:0]      check_referenced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= edge_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_time <= edge_time;
    check_pin <= edge_pin;
    check_rising <= edge_rising;
    check_width <= edge_width;
    check_reference <= reference_pin[edge_pin];
  end

  for (genvar p = 0; p < PINS; p++) begin : referenced_flags
    always_ff @(posedge clk) begin
      check_referenced[p] <= reference_pin[p] == edge_pin;
    end
  end

  // stored edges of the arriving pin's reference
  logic [BOUND_BITS-1:0] reference_low     [2];
  logic                  reference_near    [2];
  logic                  reference_zero    [2];
  logic                  reference_falling;

  for (genvar r = 0; r < 2; r++) begin : reference_select
    assign reference_low[r] = distance_low[check_reference][r];
    assign reference_near[r] = distance_near[check_reference][r];
    assign reference_zero[r] = distance_zero[check_reference][r];
  end

  assign reference_falling = later_falling[check_reference];

  // stored edges that the windows of each pin measure from
  logic [BOUND_BITS-1:0] pair_low     [PINS][2];
  logic                  pair_near    [PINS][2];
  logic                  pair_zero    [PINS][2];
  logic                  pair_falling [PINS];

  // The arriving pin measures its hold windows from its reference's edges,
  // and every other pin its setup windows from its own. A pin that is its
  // own reference gets the same edges either way.
  for (genvar p = 0; p < PINS; p++) begin : pair_select
    logic own_pin;

    assign own_pin = check_pin == 3'(p);

    for (genvar r = 0; r < 2; r++) begin : polarity_select
      assign pair_low[p][r] = own_pin ? reference_low[r] : distance_low[p][r];
      assign pair_near[p][r] = own_pin ? reference_near[r] : distance_near[p][r];
      assign pair_zero[p][r] = own_pin ? reference_zero[r] : distance_zero[p][r];
    end

    assign pair_falling[p] = own_pin ? reference_falling : later_falling[p];
  end

  // window compare
  logic [PINS-1:0][WINDOWS_PER_PIN-1:0] violated;

  for (genvar p = 0; p < PINS; p++) begin : pin_check
    logic own_edge;
    logic reference_edge;

    assign own_edge = check_valid & (check_pin == 3'(p));
    assign reference_edge = check_valid & check_referenced[p];

    for (genvar w = 0; w < WINDOWS_PER_PIN; w++) begin : window_check
      logic       enable;
      logic       hold;
      logic [1:0] own_polarities;
      logic [1:0] reference_polarities;
      logic       own_arrival;
      logic       reference_arrival;
      logic [1:0] main_polarities;
      logic [1:0] tie_polarities;
      logic       main_falling;
      logic       tie_falling;
      logic       main_check;
      logic       tie_check;
      logic       main_violated;
      logic       tie_violated;

      assign enable = window_control[p][w][0];
      assign hold = window_control[p][w][1];
      assign own_polarities = window_control[p][w][3:2];
      assign reference_polarities = window_control[p][w][5:4];

      // arriving edge of this pin or of its reference
      assign own_arrival = own_edge & (check_rising ? own_polarities[0] : own_polarities[1]);
      assign reference_arrival = reference_edge & (check_rising ? reference_polarities[0] : reference_polarities[1]);

      // A hold window measures from the reference's stored edge, a setup
      // window from its own pin's, and a tie from the other one at distance
      // zero on the second edge of the tie.
      assign main_polarities = hold ? reference_polarities : own_polarities;
      assign tie_polarities = hold ? own_polarities : reference_polarities;

      // With both polarities selected, the later stored edge is the last one.
      assign main_falling = main_polarities[1] & (~main_polarities[0] | pair_falling[p]);
      assign tie_falling = tie_polarities[1] & (~tie_polarities[0] | pair_falling[p]);

      assign main_check = (hold ? own_arrival : reference_arrival) & (|main_polarities) & pair_near[p][main_falling];
      assign tie_check = (hold ? reference_arrival : own_arrival) & (|tie_polarities) & pair_zero[p][tie_falling];

      assign main_violated = main_check & bound_below(pair_low[p][main_falling], window_bound[p][w]);
      assign tie_violated = tie_check & (window_bound[p][w] != '0);
      assign violated[p][w] = enable & (main_violated | tie_violated);
    end
  end

  // checked edge
  logic [PINS-1:0][WINDOWS_PER_PIN-1:0] masks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chk_valid <= 1'b0;
    end else begin
      chk_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    chk_time <= check_time;
    chk_pin <= check_pin;
    chk_pol <= check_rising;
    chk_width <= check_width;
    masks <= violated;
  end

  for (genvar p = 0; p < PINS; p++) begin : mask_output
    assign chk_masks[WINDOW_LIMIT*p +: WINDOW_LIMIT] = WINDOW_LIMIT'(masks[p]);
  end

endmodule
