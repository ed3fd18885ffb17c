# Pins and clocks of the bridge on the LFE5U-85F, CABGA381
SYSCONFIG CONFIG_IOVOLTAGE=3.3 COMPRESS_CONFIG=ON;

# nextpnr derives core_clk, reg_clk, tx_sclk, the edge clocks and every rx_sclk
# from the oscillator and forwarded clock frequencies below through the PLLs and
# CLKDIVF, so no FREQUENCY NET line is needed.

# Board oscillator, bank 0, transmit PLL input pin
LOCATE COMP "osc_clk" SITE "A6";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "osc_clk" 25 MHz;

# Board reset and SPI, bank 0
LOCATE COMP "board_reset_n" SITE "E6";
LOCATE COMP "spi_sck" SITE "E7";
LOCATE COMP "spi_cs_n" SITE "D7";
LOCATE COMP "spi_mosi" SITE "C6";
LOCATE COMP "spi_miso" SITE "C7";
IOBUF PORT "board_reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;

# Alert and link LEDs, banks 0 and 1
LOCATE COMP "alert_n" SITE "E8";
LOCATE COMP "status_led_n[0]" SITE "A12";
LOCATE COMP "status_led_n[1]" SITE "A13";
LOCATE COMP "status_led_n[2]" SITE "B13";
LOCATE COMP "status_led_n[3]" SITE "C13";
IOBUF PORT "alert_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "status_led_n[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "status_led_n[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "status_led_n[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "status_led_n[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;

# Upstream receive, bank 7 C/D pairs, clock on PCLKT7_0
LOCATE COMP "up_rx_clk" SITE "F2";
LOCATE COMP "up_rx_data[0]" SITE "A3";
LOCATE COMP "up_rx_data[1]" SITE "C3";
LOCATE COMP "up_rx_data[2]" SITE "E5";
LOCATE COMP "up_rx_data[3]" SITE "B2";
LOCATE COMP "up_rx_data[4]" SITE "D2";
LOCATE COMP "up_rx_data[5]" SITE "H5";
IOBUF PORT "up_rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "up_rx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "up_rx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "up_rx_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "up_rx_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "up_rx_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "up_rx_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "up_rx_clk" 300 MHz;

# Port 0 receive, bank 6 C/D pairs, clock on PCLKT6_0
LOCATE COMP "dn_rx_clk[0]" SITE "H2";
LOCATE COMP "dn_rx_data[0]" SITE "J3";
LOCATE COMP "dn_rx_data[1]" SITE "H1";
IOBUF PORT "dn_rx_clk[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "dn_rx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "dn_rx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "dn_rx_clk[0]" 300 MHz;

# Port 1 receive, bank 2 C/D pairs, clock on PCLKT2_0
LOCATE COMP "dn_rx_clk[1]" SITE "J20";
LOCATE COMP "dn_rx_data[2]" SITE "F20";
LOCATE COMP "dn_rx_data[3]" SITE "J18";
IOBUF PORT "dn_rx_clk[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "dn_rx_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "dn_rx_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "dn_rx_clk[1]" 300 MHz;

# Port 2 receive, bank 2 A/B pairs, clock on PCLKT2_1
LOCATE COMP "dn_rx_clk[2]" SITE "J19";
LOCATE COMP "dn_rx_data[4]" SITE "E20";
LOCATE COMP "dn_rx_data[5]" SITE "G19";
IOBUF PORT "dn_rx_clk[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "dn_rx_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "dn_rx_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "dn_rx_clk[2]" 300 MHz;

# Upstream transmit, bank 7 A/B pairs
LOCATE COMP "up_tx_data[0]" SITE "A4";
LOCATE COMP "up_tx_data[1]" SITE "C4";
LOCATE COMP "up_tx_data[2]" SITE "E4";
LOCATE COMP "up_tx_data[3]" SITE "F4";
LOCATE COMP "up_tx_data[4]" SITE "A2";
LOCATE COMP "up_tx_data[5]" SITE "C1";
LOCATE COMP "up_tx_clk" SITE "H4";
IOBUF PORT "up_tx_data[0]" IO_TYPE=LVDS;
IOBUF PORT "up_tx_data[1]" IO_TYPE=LVDS;
IOBUF PORT "up_tx_data[2]" IO_TYPE=LVDS;
IOBUF PORT "up_tx_data[3]" IO_TYPE=LVDS;
IOBUF PORT "up_tx_data[4]" IO_TYPE=LVDS;
IOBUF PORT "up_tx_data[5]" IO_TYPE=LVDS;
IOBUF PORT "up_tx_clk" IO_TYPE=LVDS;

# Port 0 transmit, lane 0 in bank 7 and the rest in bank 6
LOCATE COMP "dn_tx_data[0]" SITE "G3";
LOCATE COMP "dn_tx_data[1]" SITE "G2";
LOCATE COMP "dn_tx_clk[0]" SITE "J4";
IOBUF PORT "dn_tx_data[0]" IO_TYPE=LVDS;
IOBUF PORT "dn_tx_data[1]" IO_TYPE=LVDS;
IOBUF PORT "dn_tx_clk[0]" IO_TYPE=LVDS;

# Port 1 transmit, bank 6 A/B pairs
LOCATE COMP "dn_tx_data[2]" SITE "K2";
LOCATE COMP "dn_tx_data[3]" SITE "K4";
LOCATE COMP "dn_tx_clk[1]" SITE "M4";
IOBUF PORT "dn_tx_data[2]" IO_TYPE=LVDS;
IOBUF PORT "dn_tx_data[3]" IO_TYPE=LVDS;
IOBUF PORT "dn_tx_clk[1]" IO_TYPE=LVDS;

# Port 2 transmit, bank 6 A/B pairs
LOCATE COMP "dn_tx_data[4]" SITE "N3";
LOCATE COMP "dn_tx_data[5]" SITE "N2";
LOCATE COMP "dn_tx_clk[2]" SITE "P1";
IOBUF PORT "dn_tx_data[4]" IO_TYPE=LVDS;
IOBUF PORT "dn_tx_data[5]" IO_TYPE=LVDS;
IOBUF PORT "dn_tx_clk[2]" IO_TYPE=LVDS;
