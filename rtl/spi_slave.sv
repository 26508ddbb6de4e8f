// SPI mode 0 slave, oversampled on the core clock, that masters the register bus.
// The three SPI inputs pass through synchronizers, and we act on the rising
// and falling edges of the synchronized clock. A 64-bit frame carries a write
// flag, a 13-bit address, 32 data bits and a status byte. A read is issued
// after bit 15 and a write after bit 55, and the answer is shifted out on MISO.
module spi_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_rst_n,

  // SPI pins
  input  logic         spi_sclk,
  input  logic         spi_cs_n,
  input  logic         spi_mosi,
  output logic         spi_miso,

  // register bus
  output logic         bus_req,
  output logic         bus_we,
  output logic [12:0]  bus_addr,
  output logic [31:0]  bus_wdata,
  input  logic         bus_ack,
  input  logic         bus_err,
  input  logic [31:0]  bus_rdata
);

  localparam logic [5:0] ADDRESS_LAST = 6'd15;
  localparam logic [5:0] DATA_FIRST = 6'd24;
  localparam logic [5:0] DATA_LAST = 6'd55;
  localparam logic [5:0] STATUS_FIRST = 6'd56;
  localparam logic [5:0] STATUS_SECOND_ONE = 6'd58;
  localparam logic [5:0] STATUS_ERROR = 6'd63;

  // input synchronizers
  logic  sclk_sync;
  logic  cs_n_sync;
  logic  mosi_sync;
  logic  sclk_last;

  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_sclk_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(spi_sclk),
    .q(sclk_sync)
  );

  // The chip select's synchronizer keeps running through the chip reset, so
  // that it shows the pin as it was while the reset ended (frame_allowed).
  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_cs_n_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(spi_cs_n),
    .q(cs_n_sync)
  );

  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_mosi_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(spi_mosi),
    .q(mosi_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_last <= 1'b0;
    end else begin
      sclk_last <= sclk_sync;
    end
  end

  // A frame counts only once spi_cs_n has been seen high after rst_n rose,
  // so a frame that was under way when the chip reset ended is ignored whole.
  // The flag is cleared by the reset pin itself, since the chip reset leaves
  // its synchronizer a few edges after a frame may already have begun.
  logic  frame_allowed;

  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      frame_allowed <= 1'b0;
    end else if (cs_n_sync) begin
      frame_allowed <= 1'b1;
    end
  end

  // clock edges within a frame
  logic  sclk_rise;
  logic  sclk_fall;

  assign sclk_rise = frame_allowed & !cs_n_sync & sclk_sync & !sclk_last;
  assign sclk_fall = frame_allowed & !cs_n_sync & !sclk_sync & sclk_last;

  // frame receive
  logic [5:0]   bit_count;
  logic [31:0]  shift_in;
  logic         frame_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= '0;
      shift_in <= '0;
      bus_req <= 1'b0;
      bus_we <= 1'b0;
      bus_addr <= '0;
    end else begin
      bus_req <= 1'b0;
      if (cs_n_sync) begin
        bit_count <= '0;
      end else if (sclk_rise) begin
        bit_count <= bit_count + 6'd1;
        shift_in <= {shift_in[30:0], mosi_sync};
        if (bit_count == ADDRESS_LAST) begin
          bus_we <= shift_in[14];
          bus_addr <= {shift_in[11:0], mosi_sync};
          bus_req <= !shift_in[14];
        end
        if (bit_count == DATA_LAST) begin
          bus_req <= bus_we;
        end
      end
    end
  end

  assign bus_wdata = shift_in;

  // frame transmit
  logic [31:0]  shift_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_out <= '0;
      frame_error <= 1'b0;
      spi_miso <= 1'b0;
    end else if (cs_n_sync) begin
      shift_out <= '0;
      frame_error <= 1'b0;
      spi_miso <= 1'b0;
    end else begin
      if (bus_ack) begin
        shift_out <= bus_rdata;
        frame_error <= bus_err;
      end else if (sclk_fall && bit_count >= DATA_FIRST && bit_count <= DATA_LAST) begin
        shift_out <= {shift_out[30:0], 1'b0};
      end
      if (sclk_fall) begin
        if (bit_count >= DATA_FIRST && bit_count <= DATA_LAST) begin
          spi_miso <= shift_out[31];
        end else begin
          spi_miso <= bit_count == STATUS_FIRST || bit_count == STATUS_SECOND_ONE || (bit_count == STATUS_ERROR && frame_error);
        end
      end
    end
  end

endmodule
