// Distributed-RAM FIFO whose entries become visible at a frame commit
//
// A push is held back until commit, which also covers a push in the same
// cycle. Rollback returns the write pointer to the last commit and overrides a
// push in the same cycle. Drop discards every committed entry.
module commit_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int AW    = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             commit,
  input  logic             rollback,
  input  logic             drop,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             head_valid,
  output logic [AW-1:0]    push_index,
  output logic [AW-1:0]    head_index,
  output logic             empty,
  output logic             full
);

  logic [WIDTH-1:0] mem [DEPTH];
  logic [AW:0]      wr_ptr, commit_ptr, rd_ptr;
  logic [AW:0]      wr_next, commit_next;
  logic             write;

  assign full  = (wr_ptr[AW] != rd_ptr[AW]) && (wr_ptr[AW-1:0] == rd_ptr[AW-1:0]);
  assign write = push && !full && !rollback;

  always_ff @(posedge clk) begin
    if (write) mem[wr_ptr[AW-1:0]] <= push_data;
  end

  assign wr_next     = rollback ? commit_ptr : wr_ptr + {{AW{1'b0}}, write};
  assign commit_next = commit ? wr_next : commit_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr     <= '0;
      commit_ptr <= '0;
      rd_ptr     <= '0;
    end else begin
      wr_ptr     <= wr_next;
      commit_ptr <= commit_next;
      if (drop)                   rd_ptr <= commit_next;
      else if (pop && head_valid) rd_ptr <= rd_ptr + 1'b1;
    end
  end

  assign head_valid = rd_ptr != commit_ptr;
  assign head       = mem[rd_ptr[AW-1:0]];
  assign push_index = wr_ptr[AW-1:0];
  assign head_index = rd_ptr[AW-1:0];
  assign empty      = (rd_ptr == wr_ptr);

endmodule
