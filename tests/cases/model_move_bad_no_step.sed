# file: model/src/tracker/rls.cpp
# expect: step 3.25 to 3.85, full load: [1-9][0-9]* of [0-9]* released records beyond
# expect: drift down from 2.55, 137 RB: [1-9][0-9]* of [0-9]* released records beyond
/^    state.exponent = std::min(state.exponent + MOVE_EXPONENT_STEP, EXPONENT_MAX);$/d
