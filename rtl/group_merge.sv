// Two-pin time-ordered merge with credits. Each pin has a two-entry queue of
// normalized edges; a pin's lower bound is its queue head, or its normalizer
// bound when the queue is empty. The pin with the earlier bound (tie: pin 0)
// sends its head when it has one, a credit remains and its history port is
// free, so an edge leaves only when no earlier edge of the other pin can
// still come. wm_time is the earlier of the two bounds.
module group_merge
  import tia_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        chip_rst_n,
  input  logic [1:0]                  push,
  input  logic [1:0][TIME_BITS-1:0]   push_time,
  input  logic [1:0]                  push_polarity,
  input  logic [1:0][1:0]             push_width,
  input  logic [1:0][TIME_BITS-1:0]   pin_bound,
  input  logic [1:0]                  marker_waiting,
  input  logic [1:0]                  run_closed,
  input  logic [1:0]                  history_ready,
  output logic [1:0]                  advance,
  output logic [1:0]                  send,
  output logic [1:0][TIME_BITS-1:0]   head_time,
  output logic [1:0]                  head_polarity,
  output logic [1:0][1:0]             head_width,
  input  logic                        ev_credit,
  output logic                        ev_valid,
  output logic [TIME_BITS-1:0]        ev_time,
  output logic                        ev_pin,
  output logic                        ev_pol,
  output logic [1:0]                  ev_width,
  output logic [TIME_BITS-1:0]        wm_time,
  output logic                        busy
);

  localparam int CREDIT_BITS = $clog2(GROUP_CREDITS + 1);

  // pin queues
  logic [1:0][1:0]            occupancy;
  logic [1:0][1:0]            occupancy_next;
  logic [1:0]                 head_valid;
  logic [1:0][TIME_BITS-1:0]  tail_time;
  logic [1:0]                 tail_polarity;
  logic [1:0][1:0]            tail_width;
  logic [1:0][TIME_BITS-1:0]  lower;

  for (genvar pin = 0; pin < 2; pin++) begin : g_pin
    logic [1:0] push_slot;

    assign head_valid[pin] = occupancy[pin] != 2'd0;
    assign lower[pin] = head_valid[pin] ? head_time[pin] : pin_bound[pin];
    assign occupancy_next[pin] = occupancy[pin] + {1'b0, push[pin]} - {1'b0, send[pin]};
    assign push_slot = occupancy[pin] - {1'b0, send[pin]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        occupancy[pin] <= '0;
      end else begin
        occupancy[pin] <= occupancy_next[pin];
      end
    end

    always_ff @(posedge clk) begin
      if (send[pin] && occupancy[pin] == 2'd2) begin
        head_time[pin] <= tail_time[pin];
        head_polarity[pin] <= tail_polarity[pin];
        head_width[pin] <= tail_width[pin];
      end else if (push[pin] && push_slot == 2'd0) begin
        head_time[pin] <= push_time[pin];
        head_polarity[pin] <= push_polarity[pin];
        head_width[pin] <= push_width[pin];
      end
      if (push[pin] && push_slot == 2'd1) begin
        tail_time[pin] <= push_time[pin];
        tail_polarity[pin] <= push_polarity[pin];
        tail_width[pin] <= push_width[pin];
      end
    end

    // The advance register is a copy of "queue not full" under the chip
    // reset, because it feeds the FIFO read pointer, which a group reset in
    // mid-cycle must not reach.
    always_ff @(posedge clk or negedge chip_rst_n) begin
      if (!chip_rst_n) begin
        advance[pin] <= 1'b1;
      end else begin
        advance[pin] <= occupancy_next[pin] != 2'd2;
      end
    end
  end

  // selection
  logic                    pin0_first;
  logic [CREDIT_BITS-1:0]  credits;
  logic                    credit_return;
  logic                    credit_left;
  logic                    sent;

  // A pin that holds its restart marker, or whose run was closed by a capture
  // reset, with nothing queued can only send edges from after its next
  // restart, which are later than every edge of the other pin from before
  // it, so it holds nothing back. A closed pin's bound stays one capture
  // cycle short of the last words written, and waiting for it would stall
  // the group for as long as it stays disabled.
  logic [1:0]  waits_for_marker;

  assign waits_for_marker = (marker_waiting | run_closed) & ~head_valid;
  assign pin0_first = time_not_after(lower[0], lower[1]);
  assign credit_left = credits != '0;
  assign send[0] = head_valid[0] & (pin0_first | waits_for_marker[1]) & credit_left & history_ready[0];
  assign send[1] = head_valid[1] & (!pin0_first | waits_for_marker[0]) & credit_left & history_ready[1];
  assign sent = send[0] | send[1];

  // credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= CREDIT_BITS'(GROUP_CREDITS);
    end else begin
      credit_return <= ev_credit;
      credits <= credits - CREDIT_BITS'(sent) + CREDIT_BITS'(credit_return);
    end
  end

  // edge stream and watermark
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      ev_time <= '0;
      ev_pin <= 1'b0;
      ev_pol <= 1'b0;
      ev_width <= '0;
      wm_time <= '0;
    end else begin
      ev_valid <= sent;
      if (sent) begin
        ev_time <= send[1] ? head_time[1] : head_time[0];
        ev_pin <= send[1];
        ev_pol <= send[1] ? head_polarity[1] : head_polarity[0];
        ev_width <= send[1] ? head_width[1] : head_width[0];
      end
      wm_time <= pin0_first ? lower[0] : lower[1];
    end
  end

  assign busy = head_valid[0] | head_valid[1] | ev_valid | (credits != CREDIT_BITS'(GROUP_CREDITS));

endmodule
