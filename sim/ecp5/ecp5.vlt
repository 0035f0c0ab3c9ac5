`verilator_config
lint_off -file "*sim/ecp5/*.sv"
lint_off -rule ZERODLY -file "*sim/ecp5/*.sv"
