s/assign absent               = quiet >= clock_timeout;/assign absent               = 1'b0;/
