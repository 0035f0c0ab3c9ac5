# file: model/src/tracker/tracker.cpp
# expect: full load to 89 RB: [1-9][0-9]* of [0-9]* released records beyond
# expect: upper half to lower half: [1-9][0-9]* of [0-9]* released records beyond
/^            chain.rls.power = 0;$/d
