// Bus crossing by a free-running request and acknowledge toggle
module phy_bus_sync #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data
);

  logic             request, acknowledge;
  logic             request_seen, acknowledge_seen;
  (* keep *) logic [WIDTH-1:0] hold;

  // Source side
  // The hold register is reloaded only when its last value has been
  // acknowledged, so it is stable whenever the destination samples it. The
  // handshake never stops, which lets the copy recover from a reset of either side.
  sync_bit ack_sync (.clk(src_clk), .rst_n(src_rst_n), .d(acknowledge), .q(acknowledge_seen));

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request <= 1'b0;
      hold    <= RESET_VALUE;
    end else if (request == acknowledge_seen) begin
      request <= ~request;
      hold    <= src_data;
    end
  end

  // Destination side
  sync_bit request_sync (.clk(dst_clk), .rst_n(dst_rst_n), .d(request), .q(request_seen));

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_data    <= RESET_VALUE;
    end else if (request_seen != acknowledge) begin
      acknowledge <= request_seen;
      dst_data    <= hold;
    end
  end

endmodule
