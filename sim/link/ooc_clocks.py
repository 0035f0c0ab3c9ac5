ctx.addClock("link_clk", 200)
ctx.addClock("est_clk", 123)
ctx.addClock("ctl_clk", 82)
