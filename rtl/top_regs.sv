// Top register file and register bus decoder.
// A bus request is registered, then decoded in the next cycle. Top registers
// and the window registers answer at once. A group request goes out on that
// group's configuration bus, and its answer, or a time-out after
// CONFIG_TIMEOUT_CYCLES, completes the access.
module top_regs
  import tia_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // register bus
  input  logic                                bus_req,
  input  logic                                bus_we,
  input  logic [12:0]                         bus_addr,
  input  logic [31:0]                         bus_wdata,
  output logic                                bus_ack,
  output logic                                bus_err,
  output logic [31:0]                         bus_rdata,

  // group configuration buses
  output logic [GROUPS-1:0]                   cfg_req,
  output logic                                cfg_we,
  output logic [9:0]                          cfg_addr,
  output logic [31:0]                         cfg_wdata,
  input  logic [GROUPS-1:0]                   cfg_ack,
  input  logic [GROUPS-1:0]                   cfg_err,
  input  logic [GROUPS-1:0][31:0]             cfg_rdata,

  // window array register port
  output logic                                reg_write,
  output logic [9:0]                          reg_addr,
  output logic [31:0]                         reg_wdata,
  input  logic [31:0]                         reg_rdata,

  // control
  output logic [GROUPS-1:0]                   group_enable,
  output logic                                trace_enable,
  output logic                                width_enable,
  output logic                                window_enable,
  output logic [31:0]                         chip_step,
  output logic [GROUPS-1:0][31:0]             offset,
  output logic                                count_snapshot,

  // status
  input  logic [TIME_BITS-1:0]                chip_time,
  input  logic                                rel_valid,
  input  logic [GROUPS-1:0]                   running,
  input  logic [GROUPS-1:0]                   merged,
  input  logic [GROUPS-1:0]                   clock_enabled,
  input  logic [GROUPS-1:0]                   drained,
  input  logic [GROUPS-1:0]                   anchor_overrun,
  input  logic [GROUPS-1:0][TIME_BITS-1:0]    anchor_time,
  input  logic [GROUPS-1:0][7:0]              restart_count,
  input  logic [31:0]                         record_count,
  input  logic [31:0]                         drop_queue,
  input  logic [31:0]                         drop_bank
);

  localparam logic [9:0] ID_ADDRESS = 10'h000;
  localparam logic [9:0] CTRL_ADDRESS = 10'h001;
  localparam logic [9:0] STATUS_ADDRESS = 10'h002;
  localparam logic [9:0] CHIP_TIME_LO_ADDRESS = 10'h003;
  localparam logic [9:0] CHIP_TIME_HI_ADDRESS = 10'h004;
  localparam logic [9:0] CHIP_STEP_ADDRESS = 10'h005;
  localparam logic [9:0] EDGE_COUNT_ADDRESS = 10'h006;
  localparam logic [9:0] RECORD_COUNT_ADDRESS = 10'h007;
  localparam logic [9:0] DROP_QUEUE_ADDRESS = 10'h008;
  localparam logic [9:0] DROP_BANK_ADDRESS = 10'h009;
  localparam logic [9:0] RESTART_COUNT_ADDRESS = 10'h00A;
  localparam logic [9:0] SNAPSHOT_ADDRESS = 10'h00B;
  localparam logic [9:0] SNAP_EDGES_ADDRESS = 10'h00C;
  localparam logic [9:0] SNAP_CYCLES_ADDRESS = 10'h00D;
  localparam logic [9:0] SNAP_TIME_LO_ADDRESS = 10'h00E;
  localparam logic [9:0] SNAP_TIME_HI_ADDRESS = 10'h00F;
  localparam logic [6:0] CTRL_RESET = 7'h60;
  localparam int TIMEOUT_BITS = 7;

  // request register
  logic                    request_we;
  logic [12:0]             request_address;
  logic [31:0]             request_wdata;
  logic                    top_access;
  logic                    group_wait;
  logic [1:0]              group_select;
  logic [TIMEOUT_BITS-1:0] wait_count;
  logic                    request_taken;

  assign request_taken = bus_req && !top_access && !group_wait && !(|cfg_req);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_we <= 1'b0;
      request_address <= '0;
      request_wdata <= '0;
      top_access <= 1'b0;
      cfg_req <= '0;
    end else begin
      top_access <= 1'b0;
      cfg_req <= '0;
      if (request_taken) begin
        request_we <= bus_we;
        request_address <= bus_addr;
        request_wdata <= bus_wdata;
        top_access <= !bus_addr[12];
        for (int g = 0; g < GROUPS; g++) begin
          cfg_req[g] <= bus_addr[12] && bus_addr[11:10] == 2'(g);
        end
      end
    end
  end

  assign cfg_we = request_we;
  assign cfg_addr = request_address[9:0];
  assign cfg_wdata = request_wdata;
  assign group_select = request_address[11:10];

  // group answers
  logic [GROUPS-1:0]        cfg_ack_q;
  logic [GROUPS-1:0]        cfg_err_q;
  logic [GROUPS-1:0][31:0]  cfg_rdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack_q <= '0;
      cfg_err_q <= '0;
      cfg_rdata_q <= '0;
    end else begin
      cfg_ack_q <= cfg_ack;
      cfg_err_q <= cfg_err;
      cfg_rdata_q <= cfg_rdata;
    end
  end

  // top address decode
  // We decode the bus address as the request is taken, so the register
  // read in the next cycle is only an AND-OR of one-hot selects.
  localparam int READ_SOURCES = 27;

  logic                     window_space;
  logic                     top_known;
  logic                     address_known;
  logic [READ_SOURCES-1:0]  read_select;
  logic [READ_SOURCES-1:0]  select_next;

  always_comb begin
    address_known = bus_addr[12:7] == 6'b000010;
    if (bus_addr[12:10] == 3'b000) begin
      case (bus_addr[9:0])
        ID_ADDRESS, CTRL_ADDRESS, STATUS_ADDRESS, CHIP_TIME_LO_ADDRESS,
        CHIP_TIME_HI_ADDRESS, CHIP_STEP_ADDRESS, EDGE_COUNT_ADDRESS,
        RECORD_COUNT_ADDRESS, DROP_QUEUE_ADDRESS, DROP_BANK_ADDRESS,
        RESTART_COUNT_ADDRESS, SNAPSHOT_ADDRESS, SNAP_EDGES_ADDRESS,
        SNAP_CYCLES_ADDRESS, SNAP_TIME_LO_ADDRESS, SNAP_TIME_HI_ADDRESS: begin
          address_known = 1'b1;
        end
        default: begin
          if (bus_addr[9:4] == 6'h01) begin
            address_known = bus_addr[3:0] <= 4'hB;
          end
        end
      endcase
    end

    select_next = '0;
    case (bus_addr[9:0])
      ID_ADDRESS: select_next[0] = 1'b1;
      CTRL_ADDRESS: select_next[1] = 1'b1;
      STATUS_ADDRESS: select_next[2] = 1'b1;
      CHIP_TIME_LO_ADDRESS: select_next[3] = 1'b1;
      CHIP_TIME_HI_ADDRESS: select_next[4] = 1'b1;
      CHIP_STEP_ADDRESS: select_next[5] = 1'b1;
      EDGE_COUNT_ADDRESS: select_next[6] = 1'b1;
      RECORD_COUNT_ADDRESS: select_next[7] = 1'b1;
      DROP_QUEUE_ADDRESS: select_next[8] = 1'b1;
      DROP_BANK_ADDRESS: select_next[9] = 1'b1;
      RESTART_COUNT_ADDRESS: select_next[10] = 1'b1;
      SNAP_EDGES_ADDRESS: select_next[11] = 1'b1;
      SNAP_CYCLES_ADDRESS: select_next[12] = 1'b1;
      10'h010: select_next[13] = 1'b1;
      10'h011: select_next[14] = 1'b1;
      10'h012: select_next[15] = 1'b1;
      10'h013: select_next[16] = 1'b1;
      10'h014: select_next[17] = 1'b1;
      10'h015: select_next[18] = 1'b1;
      10'h016: select_next[19] = 1'b1;
      10'h017: select_next[20] = 1'b1;
      10'h018: select_next[21] = 1'b1;
      10'h019: select_next[22] = 1'b1;
      10'h01A: select_next[23] = 1'b1;
      10'h01B: select_next[24] = 1'b1;
      SNAP_TIME_LO_ADDRESS: select_next[25] = 1'b1;
      SNAP_TIME_HI_ADDRESS: select_next[26] = 1'b1;
      default: select_next = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_space <= 1'b0;
      top_known <= 1'b1;
      read_select <= READ_SOURCES'(1);
    end else if (request_taken) begin
      window_space <= bus_addr[12:7] == 6'b000010;
      top_known <= address_known;
      read_select <= select_next;
    end
  end

  assign reg_write = top_access & request_we & window_space;
  assign reg_addr = request_address[9:0];
  assign reg_wdata = request_wdata;

  // counters
  logic [31:0]  edge_count;
  logic [31:0]  cycle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_count <= '0;
      cycle_count <= '0;
    end else begin
      edge_count <= edge_count + 32'(rel_valid);
      cycle_count <= cycle_count + 32'd1;
    end
  end

  // snapshot of chip time
  // Each partition registers count_snapshot at its input and copies its
  // published count at the edge after, two edges after this one sets
  // count_snapshot. snapshot_delayed stands for that input register, so
  // SNAP_TIME is taken at the same edge as the four counts.
  logic                  snapshot_write;
  logic                  snapshot_delayed;
  logic [TIME_BITS-1:0]  snap_time;

  assign snapshot_write = top_access & request_we & request_address == {3'b000, SNAPSHOT_ADDRESS};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_snapshot <= 1'b0;
      snapshot_delayed <= 1'b0;
      snap_time <= '0;
    end else begin
      count_snapshot <= snapshot_write;
      snapshot_delayed <= count_snapshot;
      if (snapshot_delayed) begin
        snap_time <= chip_time;
      end
    end
  end

  // writable registers
  logic [6:0]   ctrl;
  logic [7:0]   chip_time_high;
  logic [31:0]  snap_edges;
  logic [31:0]  snap_cycles;
  logic         top_write;
  logic         chip_time_read;

  assign top_write = top_access & request_we;
  assign chip_time_read = top_access & !request_we & request_address == {3'b000, CHIP_TIME_LO_ADDRESS};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= CTRL_RESET;
      chip_step <= CHIP_STEP_RESET;
      offset <= '0;
      chip_time_high <= '0;
      snap_edges <= '0;
      snap_cycles <= '0;
    end else begin
      if (top_write && request_address == {3'b000, CTRL_ADDRESS}) begin
        ctrl <= request_wdata[6:0];
      end
      if (top_write && request_address == {3'b000, CHIP_STEP_ADDRESS}) begin
        chip_step <= request_wdata;
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (top_write && request_address == 13'h010 + 13'(g)) begin
          offset[g] <= request_wdata;
        end
      end
      if (top_write && request_address == {3'b000, SNAPSHOT_ADDRESS}) begin
        snap_edges <= edge_count;
        snap_cycles <= cycle_count;
      end
      if (chip_time_read) begin
        chip_time_high <= chip_time[TIME_BITS-1:32];
      end
    end
  end

  assign group_enable = ctrl[3:0];
  assign trace_enable = ctrl[4];
  assign width_enable = ctrl[5];
  assign window_enable = ctrl[6];

  // top read data
  logic [READ_SOURCES-1:0][31:0]  read_source;
  logic [31:0]                    top_rdata;

  assign read_source[0] = CHIP_ID;
  assign read_source[1] = {25'd0, ctrl};
  assign read_source[2] = {12'd0, anchor_overrun, drained, ~clock_enabled, merged, running};
  assign read_source[3] = chip_time[31:0];
  assign read_source[4] = {24'd0, chip_time_high};
  assign read_source[5] = chip_step;
  assign read_source[6] = edge_count;
  assign read_source[7] = record_count;
  assign read_source[8] = drop_queue;
  assign read_source[9] = drop_bank;
  assign read_source[10] = restart_count;
  assign read_source[11] = snap_edges;
  assign read_source[12] = snap_cycles;
  assign read_source[25] = snap_time[31:0];
  assign read_source[26] = {24'd0, snap_time[TIME_BITS-1:32]};

  for (genvar g = 0; g < GROUPS; g++) begin : group_sources
    assign read_source[13 + g] = offset[g];
    assign read_source[17 + 2 * g] = anchor_time[g][31:0];
    assign read_source[18 + 2 * g] = {24'd0, anchor_time[g][TIME_BITS-1:32]};
  end

  always_comb begin
    top_rdata = (read_select == '0) ? reg_rdata : '0;
    for (int i = 0; i < READ_SOURCES; i++) begin
      top_rdata = top_rdata | ({32{read_select[i]}} & read_source[i]);
    end
  end

  // answers
  logic  timed_out;

  assign timed_out = wait_count == TIMEOUT_BITS'(CONFIG_TIMEOUT_CYCLES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_wait <= 1'b0;
      wait_count <= '0;
      bus_ack <= 1'b0;
      bus_err <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_ack <= 1'b0;
      if (|cfg_req) begin
        group_wait <= 1'b1;
        wait_count <= '0;
      end else if (group_wait) begin
        wait_count <= wait_count + TIMEOUT_BITS'(1);
      end
      if (top_access) begin
        bus_ack <= 1'b1;
        bus_err <= !top_known;
        bus_rdata <= (top_known && !request_we) ? top_rdata : '0;
      end else if (group_wait && cfg_ack_q[group_select]) begin
        group_wait <= 1'b0;
        bus_ack <= 1'b1;
        bus_err <= cfg_err_q[group_select];
        bus_rdata <= cfg_rdata_q[group_select];
      end else if (group_wait && timed_out) begin
        group_wait <= 1'b0;
        bus_ack <= 1'b1;
        bus_err <= 1'b1;
        bus_rdata <= '0;
      end
    end
  end

endmodule
