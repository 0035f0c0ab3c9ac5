s/^                 + 22'(TDD_WINDOW_END)$/                 + 22'(TDD_SYM0_CYCLES)/
