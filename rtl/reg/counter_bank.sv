// Event counters kept in one block RAM
//
// Each source adds its events to a small accumulator, and a scanner visits one
// source per cycle and adds its accumulator into the RAM word with saturation,
// so a counter lags its events by at most one scan of the sources. The RAM word
// is registered in fabric before the adder and the sum is registered before the
// saturation and the write. Events that arrive while a word is in flight stay in
// its accumulator, and the scanner comes back to a word only after every other
// source, so no read ever meets a write still in flight to the same word. A read
// takes the RAM port for one cycle. A read taken while a clear sweeps returns 0,
// the value every word holds once the sweep is over.
module counter_bank #(
  parameter int          COUNTERS   = 12,
  parameter logic [63:0] ERROR_MASK = '0,
  parameter int          ACC_W      = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic [COUNTERS-1:0] events,

  input  logic                read_req,
  input  logic [5:0]          read_index,
  output logic                read_valid,
  output logic [31:0]         read_data,

  output logic                saturated
);

  localparam logic [5:0] LAST = 6'(COUNTERS - 1);

  logic [ACC_W-1:0] acc [COUNTERS];
  logic [5:0]       scan_index, clear_index;
  logic             clearing;

  // Stage A reads, B registers the word, C adds, D saturates and writes
  logic             a_valid, b_valid, b_read, c_valid, c_read, d_valid;
  logic             b_blank, c_blank;
  logic [5:0]       a_index, b_index, c_index, d_index;
  logic [ACC_W-1:0] a_amount, b_amount, c_amount;
  logic [31:0]      ram_out, c_data;
  logic [32:0]      d_sum;
  logic             ram_wr_en;
  logic [5:0]       ram_wr_addr;
  logic [31:0]      ram_wr_data;

  assign a_valid = !clearing && !read_req;
  assign a_index = read_req ? read_index : scan_index;

  always_comb begin
    a_amount = '0;
    for (int i = 0; i < COUNTERS; i++)
      if (scan_index == 6'(i)) a_amount = acc[i];
  end

  block_ram #(.WIDTH(32), .DEPTH(64)) u_ram (
    .clk     (clk),
    .wr_en   (ram_wr_en),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wr_data),
    .rd_en   (1'b1),
    .rd_addr (a_index),
    .rd_data (ram_out)
  );

  assign ram_wr_en   = clearing || d_valid;
  assign ram_wr_addr = clearing ? clear_index : d_index;
  assign ram_wr_data = clearing ? 32'd0 : (d_sum[32] ? '1 : d_sum[31:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) acc[i] <= '0;
      scan_index  <= '0;
      clear_index <= '0;
      clearing    <= 1'b1;
      b_valid     <= 1'b0;
      b_read      <= 1'b0;
      b_blank     <= 1'b0;
      b_index     <= '0;
      b_amount    <= '0;
      c_valid     <= 1'b0;
      c_read      <= 1'b0;
      c_blank     <= 1'b0;
      c_index     <= '0;
      c_amount    <= '0;
      c_data      <= '0;
      d_valid     <= 1'b0;
      d_index     <= '0;
      d_sum       <= '0;
      read_valid  <= 1'b0;
      read_data   <= '0;
      saturated   <= 1'b0;
    end else begin
      // Accumulators
      for (int i = 0; i < COUNTERS; i++) begin
        if (clearing)
          acc[i] <= '0;
        else if (a_valid && scan_index == 6'(i))
          acc[i] <= ACC_W'(events[i]);
        else if (events[i] && acc[i] != '1)
          acc[i] <= acc[i] + 1'b1;
      end

      if (a_valid) scan_index <= (scan_index == LAST) ? 6'd0 : scan_index + 1'b1;

      if (clear) begin
        clearing    <= 1'b1;
        clear_index <= '0;
      end else if (clearing) begin
        clear_index <= clear_index + 1'b1;
        if (clear_index == 6'd63) clearing <= 1'b0;
      end

      b_valid  <= a_valid;
      b_read   <= read_req;
      b_blank  <= clearing || clear;
      b_index  <= a_index;
      b_amount <= a_valid ? a_amount : '0;

      c_valid  <= b_valid;
      c_read   <= b_read;
      c_blank  <= b_blank;
      c_index  <= b_index;
      c_amount <= b_amount;
      c_data   <= ram_out;

      d_valid  <= c_valid && c_amount != 0 && !clear;
      d_index  <= c_index;
      d_sum    <= {1'b0, c_data} + 33'(c_amount);

      read_valid <= c_read;
      if (c_read) read_data <= c_blank ? 32'd0 : c_data;

      if (clear)
        saturated <= 1'b0;
      else if (d_valid && (d_sum[32] || d_sum[31:0] == '1) && ERROR_MASK[d_index])
        saturated <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  initial assert (COUNTERS >= 4) else $error("counter_bank: a scan shorter than the pipeline");
`endif

endmodule
