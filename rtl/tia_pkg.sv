package tia_pkg;

  // time and count widths
  localparam int TIME_BITS = 40;
  localparam int COARSE_BITS = 24;
  localparam int COUNT_BITS = 48;
  localparam int FIXED_BITS = 24;
  localparam int FRACTION_BITS = 8;

  // capture words
  localparam int EVENT_BITS = 8;
  localparam int FIFO_DEPTH = 256;
  localparam int FIFO_ADDR_BITS = 8;
  // Words may fill the FIFO only up to this many entries. The rest are kept
  // for restart markers, one for each run that the top's anchor queue holds,
  // so a marker never waits for room.
  localparam int FIFO_WORD_LIMIT = FIFO_DEPTH - 4;

  // edge stream credits
  localparam int GROUP_CREDITS = 8;

  // chip
  localparam int GROUPS = 4;
  localparam int PINS = 8;
  localparam int RECORD_BITS = 64;
  localparam int RECORD_QUEUE_DEPTH = 16;
  localparam int BANK_DEPTH = 256;

  // windows
  localparam int WINDOW_LIMIT = 6;
  localparam int BOUND_BITS = 24;

  // register defaults
  localparam logic [23:0] PERIOD_RESET = 24'h4E2000;
  localparam logic [23:0] BIN_RESET = 24'h013880;
  // The core period of 1 us / 137.5 in 1/65536 ps, rounded.
  localparam logic [31:0] CHIP_STEP_RESET = 32'd476625455;
  localparam logic [31:0] CHIP_ID = 32'h52544941;

  // top sequencing
  localparam int STOP_CYCLES = 5;
  localparam int CAPTURE_RESET_CYCLES = 8;
  // A capture reset held this long has stopped the capture side and every
  // word written before it has reached the core side's FIFO pointer, even
  // for the slowest capture clock that the top still calls running.
  localparam int CAPTURE_CLOSE_CYCLES = 24;
  localparam int GROUP_RESET_CYCLES = 4;
  localparam int CONFIG_TIMEOUT_CYCLES = 64;

  // group capture words and pipeline tokens
  localparam int FIFO_WORD_BITS = EVENT_BITS + COARSE_BITS;
  localparam logic [EVENT_BITS-1:0] MARKER_EVENT = 8'h40;
  localparam logic [1:0] TOKEN_NONE = 2'd0;
  localparam logic [1:0] TOKEN_EDGE = 2'd1;
  localparam logic [1:0] TOKEN_MARKER = 2'd2;
  localparam logic [1:0] TOKEN_BOUND = 2'd3;

  // group history ring
  localparam int RING_ENTRY_BITS = 48;
  localparam int RING_INDEX_BITS = 8;

  // group register map
  localparam logic [9:0] GROUP_PERIOD = 10'h000;
  localparam logic [9:0] GROUP_BIN = 10'h001;
  localparam logic [9:0] GROUP_WIDTH_MIN0 = 10'h002;
  localparam logic [9:0] GROUP_WIDTH_MAX0 = 10'h003;
  localparam logic [9:0] GROUP_WIDTH_MIN1 = 10'h004;
  localparam logic [9:0] GROUP_WIDTH_MAX1 = 10'h005;
  localparam logic [9:0] GROUP_STATUS = 10'h006;
  localparam logic [9:0] GROUP_OVERFLOW_COUNT = 10'h007;
  localparam logic [9:0] GROUP_RING_INDEX = 10'h008;
  localparam logic [9:0] GROUP_EDGE_COUNT0 = 10'h009;
  localparam logic [9:0] GROUP_EDGE_COUNT1 = 10'h00A;
  localparam logic [9:0] GROUP_RING_HIGH = 10'h00B;
  localparam logic [9:0] GROUP_ANCHOR_LO = 10'h00C;
  localparam logic [9:0] GROUP_ANCHOR_HI = 10'h00D;
  localparam logic [9:0] GROUP_SNAP_COUNT_LO = 10'h00E;
  localparam logic [9:0] GROUP_SNAP_COUNT_HI = 10'h00F;
  localparam logic [9:0] GROUP_ANCHOR_FRACTION = 10'h010;
  localparam logic [9:0] GROUP_BASE_COUNT_LO = 10'h011;
  localparam logic [9:0] GROUP_BASE_COUNT_HI = 10'h012;

  // modular time order, by the sign of the 40-bit difference
  function automatic logic time_before(input logic [TIME_BITS-1:0] early, input logic [TIME_BITS-1:0] late);
    logic [TIME_BITS-1:0] difference;
    difference = early - late;
    return difference[TIME_BITS-1];
  endfunction

  function automatic logic time_not_after(input logic [TIME_BITS-1:0] early, input logic [TIME_BITS-1:0] late);
    logic [TIME_BITS-1:0] difference;
    difference = early + ~late;
    return difference[TIME_BITS-1];
  endfunction

endpackage
