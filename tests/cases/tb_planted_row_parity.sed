s/^  assign job_read_address = result_full ? {done_parity, result_chain} : {parity_next, record_next};$/  assign job_read_address = result_full ? {parity, result_chain} : {parity_next, record_next};/
s/^  assign target_focus = {target_read, target_low_ram\[{done_parity, result_focus}\]};$/  assign target_focus = {target_read, target_low_ram[{parity, result_focus}]};/
