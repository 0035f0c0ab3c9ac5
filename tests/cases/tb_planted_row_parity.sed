s/^  assign target_focus = target_ram\[{done_parity, result_focus}\];$/  assign target_focus = target_ram[{parity, result_focus}];/
