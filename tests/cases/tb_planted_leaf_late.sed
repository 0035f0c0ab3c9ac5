s/^  jc_reset_leaf cor_tx_leaf  (.clk(cor_clk), .rst_n_in(cor_rst_n), .rst_n(cor_tx_rst_n));$/  jc_reset_leaf cor_tx_leaf  (.clk(cor_clk), .rst_n_in(cor_ctl_rst_n), .rst_n(cor_tx_rst_n));/
