`timescale 1ps/1ps
// SPI mode 0 master for register access
module spi_master (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  time half_period = 100ns;
  time sample_lead = 0ns;
  time gap = 200ns;
  int  transfers;

  initial begin
    sck = 0;
    cs_n = 1;
    mosi = 0;
  end

  // The master samples MISO sample_lead before each rising edge
  task automatic shift_byte(input bit [7:0] out, output bit [7:0] in);
    for (int i = 7; i >= 0; i--) begin
      mosi = out[i];
      #(half_period - sample_lead);
      in[i] = miso;
      #(sample_lead);
      sck = 1;
      #(half_period);
      sck = 0;
    end
  endtask

  task automatic frame_start();
    cs_n = 0;
    #(half_period);
  endtask

  task automatic frame_end();
    #(half_period);
    cs_n = 1;
    mosi = 0;
    transfers++;
    #(gap);
  endtask

  task automatic write_register(int offset, bit [31:0] value);
    bit [7:0] ignored;
    frame_start();
    shift_byte(8'h02, ignored);
    shift_byte(8'(offset >> 8) & 8'h1F, ignored);
    shift_byte(8'(offset), ignored);
    for (int b = 3; b >= 0; b--) shift_byte(value[8*b +: 8], ignored);
    frame_end();
  endtask

  task automatic read_register(int offset, output bit [31:0] value);
    bit [7:0] ignored;
    bit [7:0] in;
    frame_start();
    shift_byte(8'h03, ignored);
    shift_byte(8'(offset >> 8) & 8'h1F, ignored);
    shift_byte(8'(offset), ignored);
    shift_byte(8'h00, ignored);
    for (int b = 3; b >= 0; b--) begin
      shift_byte(8'h00, in);
      value[8*b +: 8] = in;
    end
    frame_end();
  endtask

endmodule
