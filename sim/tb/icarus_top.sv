`timescale 1ps/1ps
// Four-state run with every link looped back to its own receiver
module icarus_top;

  reg         osc_clk = 1'b0;
  reg         board_reset_n;
  wire        spi_sck;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        alert_n;
  wire [3:0]  status_led_n;
  wire        up_rx_clk;
  wire [5:0]  up_rx_data;
  wire        up_tx_clk;
  wire [5:0]  up_tx_data;
  wire [2:0]  dn_rx_clk;
  wire [5:0]  dn_rx_data;
  wire [2:0]  dn_tx_clk;
  wire [5:0]  dn_tx_data;

  bridge_top dut (
    .osc_clk(osc_clk), .board_reset_n(board_reset_n),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .alert_n(alert_n), .status_led_n(status_led_n),
    .up_rx_clk(up_rx_clk), .up_rx_data(up_rx_data), .up_tx_clk(up_tx_clk), .up_tx_data(up_tx_data),
    .dn_rx_clk(dn_rx_clk), .dn_rx_data(dn_rx_data), .dn_tx_clk(dn_tx_clk), .dn_tx_data(dn_tx_data)
  );

  spi_master spi (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  // Each transmit group loops back to its own receiver with a little skew per lane
  assign #(400) up_rx_clk = up_tx_clk;
  assign #(430) up_rx_data[0] = up_tx_data[0];
  assign #(520) up_rx_data[1] = up_tx_data[1];
  assign #(380) up_rx_data[2] = up_tx_data[2];
  assign #(610) up_rx_data[3] = up_tx_data[3];
  assign #(450) up_rx_data[4] = up_tx_data[4];
  assign #(500) up_rx_data[5] = up_tx_data[5];
  assign #(350) dn_rx_clk = dn_tx_clk;
  assign #(410) dn_rx_data[1:0] = dn_tx_data[1:0];
  assign #(470) dn_rx_data[3:2] = dn_tx_data[3:2];
  assign #(390) dn_rx_data[5:4] = dn_tx_data[5:4];

  always #20000 osc_clk = ~osc_clk;

  // Unknown outputs after reset
  integer control_unknown = 0;
  integer link_unknown = 0;
  reg     check_control = 1'b0;
  reg     check_link = 1'b0;
  time    first_control_unknown = 0;
  time    first_link_unknown = 0;

  always #1000 begin
    if (check_control && ^{alert_n, status_led_n, spi_miso} === 1'bx) begin
      if (control_unknown == 0) first_control_unknown = $time;
      control_unknown = control_unknown + 1;
    end
    if (check_link && ^{up_tx_clk, up_tx_data, dn_tx_clk, dn_tx_data} === 1'bx) begin
      if (link_unknown == 0) first_link_unknown = $time;
      link_unknown = link_unknown + 1;
    end
  end

  integer run_us;
  reg [31:0] value;
  integer failures = 0;

  initial begin
    if (!$value$plusargs("RUN_US=%d", run_us)) run_us = 60;

    // Reset starts unknown and falls after time zero, as at power-up, so that every
    // asynchronous reset sees a falling edge
    #10 board_reset_n = 1'b0;
    #2000000;
    board_reset_n = 1'b1;
    #1000000;
    check_control = 1'b1;
    #19000000;
    check_link = 1'b1;
    spi.read_register(32'h0000, value);
    if (value !== 32'h534C_5450) begin
      $display("icarus: ID over SPI read %h", value);
      failures = failures + 1;
    end
    #((run_us - 22) * 1000000);
    spi.read_register(32'h000C, value);
    $display("icarus: STATUS %h, status LEDs %b, alert %b", value, status_led_n, alert_n);
    if (^value === 1'bx) failures = failures + 1;
    if (control_unknown != 0)
      $display("icarus: control outputs unknown in %0d samples, first at %0t", control_unknown, first_control_unknown);
    if (link_unknown != 0)
      $display("icarus: link outputs unknown in %0d samples, first at %0t", link_unknown, first_link_unknown);
    if (failures == 0 && control_unknown == 0 && link_unknown == 0) $display("TEST tb_icarus PASS");
    else $display("TEST tb_icarus FAIL: unknown outputs after reset or a bad register read");
    $finish;
  end

endmodule
