// SPI mode 0 slave, oversampled in reg_clk
//
// SCK, CS_N and MOSI pass through two-flop synchronizers and MOSI is taken on
// each detected rising SCK edge. MISO moves to the next bit in the cycle after
// a rising edge is detected, after the master has sampled the previous bit.
// Moving it on the detected falling edge would leave it valid only 80 to 128 ns
// after that edge, too late for a master sampling 100 ns after it at 5 MHz.
module spi_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        req,
  output logic        write,
  output logic [12:2] addr,
  output logic [31:0] wdata,
  input  logic        rvalid,
  input  logic [31:0] rdata
);

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h03;

  logic        sck, cs_n, mosi, sck_last, rise;
  logic [6:0]  bits, bits_next;
  logic [30:0] shift;
  logic [31:0] shift_next;
  logic [7:0]  command;
  logic [31:0] read_value;

  // Pad synchronizers
  sync_bit u_sck  (.clk(clk), .rst_n(rst_n), .d(spi_sck),  .q(sck));
  sync_bit #(.RESET_VALUE(1'b1)) u_cs (.clk(clk), .rst_n(rst_n), .d(spi_cs_n), .q(cs_n));
  sync_bit u_mosi (.clk(clk), .rst_n(rst_n), .d(spi_mosi), .q(mosi));

  assign rise       = sck && !sck_last;
  assign bits_next  = (bits == 7'd127) ? bits : bits + 1'b1;
  assign shift_next = {shift, mosi};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sck_last   <= 1'b0;
      bits       <= '0;
      shift      <= '0;
      command    <= '0;
      addr       <= '0;
      wdata      <= '0;
      write      <= 1'b0;
      req        <= 1'b0;
      read_value <= '0;
      spi_miso   <= 1'b0;
    end else begin
      sck_last <= sck;
      req      <= 1'b0;
      if (rvalid) read_value <= rdata;

      if (cs_n) begin
        bits     <= '0;
        spi_miso <= 1'b0;
      end else if (rise) begin
        bits  <= bits_next;
        shift <= shift_next[30:0];

        // Frame fields
        if (bits_next == 7'd8)  command <= shift_next[7:0];
        if (bits_next == 7'd24) begin
          addr <= shift_next[12:2];
          if (command == CMD_READ) begin
            req   <= 1'b1;
            write <= 1'b0;
          end
        end
        if (bits_next == 7'd56 && command == CMD_WRITE) begin
          wdata <= shift_next;
          req   <= 1'b1;
          write <= 1'b1;
        end

        // Read data, most significant bit first after the dummy byte
        if (command == CMD_READ && bits_next >= 7'd32 && bits_next < 7'd64)
          spi_miso <= read_value[~bits_next[4:0]];
        else
          spi_miso <= 1'b0;
      end
    end
  end

endmodule
