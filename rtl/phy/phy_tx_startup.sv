// Transmit edge clock start-up in tx_sclk
module phy_tx_startup (
  input  logic clk,
  input  logic rst_n,
  output logic eclk_stop,
  output logic serializer_reset
);

  logic [4:0] count;

  // The serializers leave reset while the edge clock is stopped, so that every
  // ODDRX2F starts on the same edge clock cycle against tx_sclk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count            <= '0;
      eclk_stop        <= 1'b1;
      serializer_reset <= 1'b1;
    end else begin
      if (count != 5'd31) count <= count + 5'd1;
      serializer_reset <= (count < 5'd8);
      eclk_stop        <= (count < 5'd16);
    end
  end

endmodule
