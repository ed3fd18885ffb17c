// Dual-clock FIFO with Gray-coded pointers.
// Each side resets on its own; a side whose far side is in reset sees the FIFO
// as full (write) or empty (read), so no transfer is accepted while the logic
// behind the other side is in reset. The Gray pointers cross through two flops
// and must reach the far side within one period of the faster clock.
//
// With STAGED_WRITE set, a write is registered before it reaches the memory and
// wr_full comes straight from a register, so a writer at the other end of the die
// sees flip-flops both ways. The flag is made from the next write pointer, the
// one after the staged write, against the read pointer as synchronized now, so a
// read frees space one cycle later than it would without the option. wr_hold
// forces the flag from the next cycle on.
module async_fifo #(
  parameter int WIDTH        = 64,
  parameter int DEPTH        = 16,
  parameter bit STAGED_WRITE = 1'b0
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             wr_hold = 1'b0,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] mem [DEPTH];

  logic [AW:0] wr_bin, wr_gray, rd_bin, rd_gray, full_gray;
  (* keep *) logic [AW:0] rd_gray_w1, rd_gray_w2;
  (* keep *) logic [AW:0] wr_gray_r1, wr_gray_r2;
  logic        rd_alive_w, wr_alive_r;

  logic             store;
  logic [WIDTH-1:0] store_data;

  function automatic logic [AW:0] to_gray(input logic [AW:0] b);
    return b ^ (b >> 1);
  endfunction

  // Far-side reset state
  // The far reset also clears each flag asynchronously, so a side refuses
  // transfers from the moment the far side enters reset rather than two of its
  // own cycles later. Release still passes both flops.
  sync_bit u_rd_alive (.clk(wr_clk), .rst_n(wr_rst_n && rd_rst_n), .d(rd_rst_n), .q(rd_alive_w));
  sync_bit u_wr_alive (.clk(rd_clk), .rst_n(rd_rst_n && wr_rst_n), .d(wr_rst_n), .q(wr_alive_r));

  // Write side
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (store) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (store) mem[wr_bin[AW-1:0]] <= store_data;
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) {rd_gray_w2, rd_gray_w1} <= '0;
    else           {rd_gray_w2, rd_gray_w1} <= {rd_gray_w1, rd_gray};
  end

  assign full_gray = {~rd_gray_w2[AW:AW-1], rd_gray_w2[AW-2:0]};

  if (STAGED_WRITE) begin : g_staged
    logic [AW:0] ahead;
    logic        full_same, full_more, room;

    // The flag is made from the pointer after the staged write and leaves a
    // slot for a write taken in the same cycle, so the writer's valid reaches
    // only the staging register. It is kept as room, so a writer's ready is the
    // register itself.
    assign ahead     = wr_bin + (AW + 1)'(store);
    assign full_same = to_gray(ahead) == full_gray;
    assign full_more = to_gray(ahead + 1'b1) == full_gray;
    assign wr_full   = !room;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        room  <= 1'b0;
        store <= 1'b0;
      end else begin
        room  <= !(wr_hold || !rd_alive_w || full_same || full_more);
        store <= wr_en && room;
      end
    end

    always_ff @(posedge wr_clk) store_data <= wr_data;
  end else begin : g_direct
    assign wr_full    = wr_hold || !rd_alive_w || wr_gray == full_gray;
    assign store      = wr_en && !wr_full;
    assign store_data = wr_data;
  end

  // Read side
  // The reader starts again from zero while the writer is in reset, as the
  // writer does, so the two pointers agree when the writer comes back.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (!wr_alive_r) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_en && !rd_empty) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= to_gray(rd_bin + 1'b1);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) {wr_gray_r2, wr_gray_r1} <= '0;
    else           {wr_gray_r2, wr_gray_r1} <= {wr_gray_r1, wr_gray};
  end

  assign rd_empty = !wr_alive_r || (rd_gray == wr_gray_r2);
  assign rd_data  = mem[rd_bin[AW-1:0]];

endmodule
