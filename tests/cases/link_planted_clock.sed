s/assign absent               = quiet >= cfg.clk_timeout;/assign absent               = 1'b0;/
