create_clock -name ctl_clk -period 12.195 [get_ports ctl_clk]
create_clock -name est_clk -period 8.130 [get_ports est_clk]
create_clock -name cor_clk -period 6.135 [get_ports cor_clk]
create_clock -name eth_clk -period 6.024 [get_ports eth_clk]
