# expect: move decided by window
s/^                    chain.move_next = sign;$/                    chain.move_due = sign;/
