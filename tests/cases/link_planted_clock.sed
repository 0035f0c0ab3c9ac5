s/assign absent               = quiet >= cfg.clock_timeout;/assign absent               = 1'b0;/
