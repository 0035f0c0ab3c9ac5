# file: model/src/tracker/tracker.cpp
# expect: 89 RB to full load: 1 restart at window 8 after the change, updated records not all held
# expect: upper half to lower half: [1-9][0-9]* of [0-9]* released records beyond
/^            chain.hold = std::max(chain.hold, config_.load_hold_windows);$/d
