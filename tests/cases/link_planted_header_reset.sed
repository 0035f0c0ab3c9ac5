s/\.dst_clk(ctl_clk), \.dst_rst_n(header_rst_n), \.dst_pulse(header_good_ctl)/.dst_clk(ctl_clk), .dst_rst_n(restart_rst_n), .dst_pulse(header_good_ctl)/
