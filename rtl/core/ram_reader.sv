// Read stage behind a block RAM with a fabric register for the head
//
// The RAM's own output register is slow to leave, so its word is moved into a
// fabric register before any logic sees it. A fetch is issued whenever the RAM
// output is free or is being moved, which keeps one word per cycle.
module ram_reader #(
  parameter int WIDTH = 67
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             available,
  input  logic             hold,
  output logic             fetch,
  input  logic [WIDTH-1:0] ram_out,
  output logic [WIDTH-1:0] head,
  output logic             head_valid,
  input  logic             pop,
  output logic             empty
);

  logic ram_valid, head_load;

  assign head_load = ram_valid && (!head_valid || pop);
  assign fetch     = available && !hold && (!ram_valid || head_load);
  assign empty     = !ram_valid && !head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_valid  <= 1'b0;
      head_valid <= 1'b0;
      head       <= '0;
    end else begin
      if (fetch)          ram_valid <= 1'b1;
      else if (head_load) ram_valid <= 1'b0;

      if (head_load) begin
        head       <= ram_out;
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

endmodule
