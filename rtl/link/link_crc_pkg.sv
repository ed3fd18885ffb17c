// Constants of the link CRC-32
package link_crc_pkg;

  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  function automatic logic [31:0] crc_serial(logic [31:0] state, logic [63:0] bits, int count);
    logic feedback;
    for (int i = 0; i < count; i++) begin
      feedback = state[0] ^ bits[i];
      state    = state >> 1;
      if (feedback) state = state ^ CRC_POLY;
    end
    return state;
  endfunction

  // State that a zero word turns into CRC_INIT, found by running the zero-data step backwards
  function automatic logic [31:0] init_before_word();
    logic [31:0] state;
    state = CRC_INIT;
    for (int i = 0; i < 32; i++) begin
      if (state[31]) state = ((state ^ CRC_POLY) << 1) | 32'd1;
      else           state = state << 1;
    end
    return state;
  endfunction

  // A frame with an odd word count starts from CRC_INIT_ODD with a zero word ahead of its
  // header, so that every CRC step takes two words.
  localparam logic [31:0] CRC_INIT_ODD = init_before_word();

  // Register value after a frame and its own CRC word, the same for every frame
  localparam logic [31:0] CRC_RESIDUE = crc_serial(crc_serial(CRC_INIT, 64'd0, 32),
                                                   {32'd0, ~crc_serial(CRC_INIT, 64'd0, 32)}, 32);

endpackage
