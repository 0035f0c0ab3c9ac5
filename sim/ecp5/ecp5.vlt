`verilator_config
lint_off -file "*/sim/ecp5/*.sv"
