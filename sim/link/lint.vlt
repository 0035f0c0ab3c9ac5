`verilator_config
lint_off -file "*/cells_bb.v"
lint_off -rule PINCONNECTEMPTY -file "*rtl/link/*"
