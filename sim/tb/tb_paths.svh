// Reset nets of each clock domain inside the design
`ifndef TB_CORE_RESET_NET
  `define TB_CORE_RESET_NET dut.core_rst_n
`endif
`ifndef TB_REG_RESET_NET
  `define TB_REG_RESET_NET dut.reg_rst_n
`endif
`ifndef TB_CORE_CLOCK
  `define TB_CORE_CLOCK dut.core_clk
`endif
`ifndef TB_REG_CLOCK
  `define TB_REG_CLOCK dut.reg_clk
`endif
`ifndef TB_TX_RESET_NET
  `define TB_TX_RESET_NET dut.u_io.tx_rst_n
  `define TB_TX_CLOCK dut.u_io.tx_sclk
`endif
`ifndef TB_RX_RESET_NET0
  `define TB_RX_RESET_NET0 dut.u_io.up_rx.core.rst_n
  `define TB_RX_CLOCK0 dut.u_io.up_rx.core.rx_sclk
  `define TB_RX_RESET_NET2 dut.u_io.g_port[1].rx.core.rst_n
  `define TB_RX_CLOCK2 dut.u_io.g_port[1].rx.core.rx_sclk
`endif

`ifdef TB_NETLIST
  task automatic pulse_domain_reset(string domain, time duration);
    case_fail("domain resets are not reachable in the netlist");
  endtask

  task automatic wait_reset_end(string domain);
  endtask
`else
  // Hold one domain's reset for a while, asynchronously, as its reset synchronizer would
  task automatic pulse_domain_reset(string domain, time duration);
    $display("[%0t] tb: %s reset asserted for %0t", $time, domain, duration);
    if (domain == "core") begin
      force `TB_CORE_RESET_NET = 1'b0;
      #(duration);
      @(posedge `TB_CORE_CLOCK);
      release `TB_CORE_RESET_NET;
    end
    else if (domain == "reg") begin
      force `TB_REG_RESET_NET = 1'b0;
      #(duration);
      @(posedge `TB_REG_CLOCK);
      release `TB_REG_RESET_NET;
    end
`ifdef TB_TX_RESET_NET
    else if (domain == "tx") begin
      force `TB_TX_RESET_NET = 1'b0;
      #(duration);
      @(posedge `TB_TX_CLOCK);
      release `TB_TX_RESET_NET;
    end
`endif
`ifdef TB_RX_RESET_NET0
    else if (domain == "rx0") begin
      force `TB_RX_RESET_NET0 = 1'b0;
      #(duration);
      release `TB_RX_RESET_NET0;
    end
    else if (domain == "rx2") begin
      force `TB_RX_RESET_NET2 = 1'b0;
      #(duration);
      release `TB_RX_RESET_NET2;
    end
`endif
    else case_fail($sformatf("no reset net known for domain %s", domain));
    $display("[%0t] tb: %s reset released", $time, domain);
  endtask

  // First rising edge of a domain's clock after its reset ends
  task automatic wait_reset_end(string domain);
    fork
      begin
        fork
          begin
            if (domain == "core") begin
              @(posedge `TB_CORE_RESET_NET);
              @(posedge `TB_CORE_CLOCK);
            end
            else if (domain == "reg") begin
              @(posedge `TB_REG_RESET_NET);
              @(posedge `TB_REG_CLOCK);
            end
            else if (domain == "tx") begin
              @(posedge `TB_TX_RESET_NET);
              @(posedge `TB_TX_CLOCK);
            end
            else if (domain == "rx0") begin
              @(posedge `TB_RX_RESET_NET0);
              @(posedge `TB_RX_CLOCK0);
            end
            else if (domain == "rx2") begin
              @(posedge `TB_RX_RESET_NET2);
              @(posedge `TB_RX_CLOCK2);
            end
          end
          begin
            #100us;
            case_fail($sformatf("%s reset never ended", domain));
          end
        join_any
        disable fork;
      end
    join
  endtask
`endif
