// CRC-32 (IEEE 802.3, reflected) over two 32-bit stream words per cycle
//
// The update is linear in the state and the data, so we build its matrix at
// elaboration by running the bit-serial CRC on every unit vector and then XOR
// the selected columns. State is raw (no final XOR). A lone word is handled by
// the callers with a zero word and the constants of link_crc_pkg, so only the
// 64-bit matrix is built.
module link_crc32
  import link_crc_pkg::*;
(
  input  logic [31:0] crc_in,
  input  logic [63:0] data,          // [31:0] is the earlier word
  output logic [31:0] crc_out
);

  // Row r holds the inputs that feed output bit r: state bits first, then data bits
  function automatic logic [32*96-1:0] matrix();
    logic [32*96-1:0] rows;
    logic [31:0]      column;
    rows = '0;
    for (int j = 0; j < 96; j++) begin
      if (j < 32) column = crc_serial(32'(1) << j, 64'd0, 64);
      else        column = crc_serial(32'd0, 64'(1) << (j - 32), 64);
      for (int r = 0; r < 32; r++) rows[r*96 + j] = column[r];
    end
    return rows;
  endfunction

  localparam logic [32*96-1:0] M64 = matrix();

  logic [95:0] inputs;

  assign inputs = {data, crc_in};

  always_comb begin
    for (int r = 0; r < 32; r++) crc_out[r] = ^(inputs & M64[r*96 +: 96]);
  end

endmodule
