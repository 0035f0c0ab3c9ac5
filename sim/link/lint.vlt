`verilator_config
lint_off -file "*/cells_bb.v"
lint_off -rule UNUSEDSIGNAL -file "*/jc_link_restart.sv" -match "*'cfg'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/link/*"
lint_off -rule UNUSEDSIGNAL -file "*/jc_link_deframer.sv" -match "*header_word*"
