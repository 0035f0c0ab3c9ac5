s/^  always_ff @(posedge eth_clk or negedge eth_copy_rst_n)$/  always_ff @(posedge eth_clk or negedge eth_rst_n)/
s/^    if (!eth_copy_rst_n) udp_cfg <= /    if (!eth_rst_n)      udp_cfg <= /
