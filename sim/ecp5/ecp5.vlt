`verilator_config
lint_off -file "*sim/ecp5/*.sv"
lint_off -rule ZERODLY -file "*sim/ecp5/*.sv"
// The DCCA model passes the estimator reset straight through, so the
// synchronizer's output that feeds it is seen as both an asynchronous reset
// and data, as est_rst_n itself is in the RLS wrapper (jc_rls.sv).
lint_off -rule SYNCASYNCNET -file "*rtl/top/jc_clocks.sv" -match "*est_rst_n_local*"
