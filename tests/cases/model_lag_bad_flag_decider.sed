# expect: L2 move cancelled
s/^                    chain.move_next = sign;$/                    { chain.move_next = sign; record.flags.lag_moved = true; }/
