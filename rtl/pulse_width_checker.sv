// Pulse width checker of one pin. Each edge leaving the normalizer is
// compared with the pin's previous edge: when that edge has the opposite
// polarity, their distance is the width of the pulse that this edge ends and
// is flagged short or long against the pin's width registers. The previous
// edge is forgotten at a restart marker. Once the pin's bound has passed it by
// 2^38 ps we mark it old, and the pulse that it starts then counts as longer
// than any maximum, since its 40-bit difference may have wrapped.
module pulse_width_checker
  import tia_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  advance,
  input  logic [1:0]            token_kind,
  input  logic                  token_polarity,
  input  logic [TIME_BITS-1:0]  token_time,
  input  logic [TIME_BITS-1:0]  pin_bound,
  input  logic [31:0]           width_min,
  input  logic [31:0]           width_max,
  output logic                  push,
  output logic [1:0]            push_width
);

  logic [TIME_BITS-1:0]  previous_time;
  logic                  previous_polarity;
  logic                  previous_valid;
  logic                  previous_old;
  logic [TIME_BITS-1:0]  width;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TIME_BITS-1:0]  idle_time;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  expired;
  logic                  pulse_ended;
  logic                  too_short;
  logic                  too_long;

  // widths
  assign width = token_time - previous_time;
  assign idle_time = pin_bound - previous_time;
  assign expired = (idle_time[TIME_BITS-1:TIME_BITS-2] == 2'b01);
  assign pulse_ended = previous_valid & (previous_polarity != token_polarity);
  assign too_short = pulse_ended & !previous_old & !expired & (width_min != 32'd0) & (width < {{(TIME_BITS - 32){1'b0}}, width_min});
  assign too_long = pulse_ended & (width_max != 32'd0) & (previous_old | expired | (width > {{(TIME_BITS - 32){1'b0}}, width_max}));

  assign push = advance & (token_kind == TOKEN_EDGE);
  assign push_width = {too_long, too_short};

  // previous edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      previous_old <= 1'b0;
    end else if (push) begin
      previous_valid <= 1'b1;
      previous_old <= 1'b0;
    end else if (advance && token_kind == TOKEN_MARKER) begin
      previous_valid <= 1'b0;
      previous_old <= 1'b0;
    end else if (expired) begin
      previous_old <= 1'b1;
    end
  end

  // The time has the normalizer's reset and enable, so that synthesis keeps
  // one register for it and for the normalizer's last edge time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_time <= '0;
    end else if (advance) begin
      if (token_kind == TOKEN_EDGE) begin
        previous_time <= token_time;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      previous_polarity <= token_polarity;
    end
  end

endmodule
