# file: model/src/tracker/tracker.cpp
# expect: step 3.25 to 3.85, full load: 0 updated records held
# expect: drift up from 3.45, full load: 0 updated records held
/^        rls_shift_lag(chain.rls, chain.move_due);$/{N;/\n        chain.hold = config_.hold_windows;$/s/\n.*$//}
