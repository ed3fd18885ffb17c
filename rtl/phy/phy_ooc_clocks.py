# Clock targets of the out-of-context PHY runs, a third above the running rates
for name, mhz in (("rx_sclk", 200), ("tx_sclk", 200), ("core_clk", 120)):
    if name in ctx.nets:
        ctx.addClock(name, mhz)
