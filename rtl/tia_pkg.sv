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
  localparam logic [15:0] CHIP_STEP_RESET = 16'd7272;
  localparam logic [31:0] CHIP_ID = 32'h52544941;

  // top sequencing
  localparam int STOP_CYCLES = 5;
  localparam int CAPTURE_RESET_CYCLES = 8;
  localparam int GROUP_RESET_CYCLES = 4;
  localparam int CONFIG_TIMEOUT_CYCLES = 64;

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
