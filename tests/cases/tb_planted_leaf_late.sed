s/^    jc_reset_leaf leaf (.clk(est_clk), .rst_n_in(est_rst_n), .rst_n(est_leaf_rst_n\[l\]));$/    jc_reset_leaf leaf (.clk(est_clk), .rst_n_in(l == LEAF_COLLECT ? est_leaf_rst_n[LEAF_LINK] : est_rst_n),\
                        .rst_n(est_leaf_rst_n[l]));/
