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
  `define TB_RX_RESET_NET1 dut.u_io.g_port[0].rx.core.rst_n
  `define TB_RX_CLOCK1 dut.u_io.g_port[0].rx.core.rx_sclk
  `define TB_RX_RESET_NET2 dut.u_io.g_port[1].rx.core.rst_n
  `define TB_RX_CLOCK2 dut.u_io.g_port[1].rx.core.rx_sclk
  `define TB_RX_RESET_NET3 dut.u_io.g_port[2].rx.core.rst_n
  `define TB_RX_CLOCK3 dut.u_io.g_port[2].rx.core.rx_sclk
`endif

`ifdef TB_NETLIST
  function automatic bit bridge_hunting(int link);
    return 0;
  endfunction

  task automatic pulse_domain_reset(string domain, time duration);
    case_fail("domain resets are not reachable in the netlist");
  endtask

  task automatic wait_reset_end(string domain);
  endtask

  task automatic plant_guard_violation();
    case_fail("the reset guards are not bound into the netlist");
  endtask
`else
  // The receiver of link i discards words while it looks for a resync run
  function automatic bit bridge_hunting(int link);
    case (link)
      0: return dut.g_link[0].u_link.receive.own_nak;
      1: return dut.g_link[1].u_link.receive.own_nak;
      2: return dut.g_link[2].u_link.receive.own_nak;
      default: return dut.g_link[3].u_link.receive.own_nak;
    endcase
  endfunction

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
    else if (domain == "rx1") begin
      force `TB_RX_RESET_NET1 = 1'b0;
      #(duration);
      release `TB_RX_RESET_NET1;
    end
    else if (domain == "rx2") begin
      force `TB_RX_RESET_NET2 = 1'b0;
      #(duration);
      release `TB_RX_RESET_NET2;
    end
    else if (domain == "rx3") begin
      force `TB_RX_RESET_NET3 = 1'b0;
      #(duration);
      release `TB_RX_RESET_NET3;
    end
`endif
    else case_fail($sformatf("no reset net known for domain %s", domain));
    $display("[%0t] tb: %s reset released", $time, domain);
  endtask

  // Writes into the upstream receive FIFO while its read side is held in reset
  task automatic plant_guard_violation();
    $display("[%0t] PLANTED: upstream receive FIFO shows room while its read side is in reset", $time);
    force dut.u_io.up_rx.core.beat_fifo.rd_rst_n = 1'b0;
    force dut.u_io.up_rx.core.beat_fifo.wr_full = 1'b0;
    #200ns;
    release dut.u_io.up_rx.core.beat_fifo.wr_full;
    release dut.u_io.up_rx.core.beat_fifo.rd_rst_n;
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
            else if (domain == "rx1") begin
              @(posedge `TB_RX_RESET_NET1);
              @(posedge `TB_RX_CLOCK1);
            end
            else if (domain == "rx2") begin
              @(posedge `TB_RX_RESET_NET2);
              @(posedge `TB_RX_CLOCK2);
            end
            else if (domain == "rx3") begin
              @(posedge `TB_RX_RESET_NET3);
              @(posedge `TB_RX_CLOCK3);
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
