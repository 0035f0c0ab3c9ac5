# file: model/src/tracker/tracker.cpp
# expect: full load to 82 RB at the upper edge: [1-9][0-9]* of [0-9]* released records beyond
# expect: upper half to lower half: [1-9][0-9]* of [0-9]* released records beyond
/^            chain.rls.exponent = std::max(chain.rls.exponent, LOAD_RESTART_EXPONENT);$/d
