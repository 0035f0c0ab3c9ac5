# file: model/src/tracker/tracker.cpp
# expect: full load to 89 RB: largest true P diagonal
s/^            chain.rls.exponent = std::max(chain.rls.exponent, LOAD_RESTART_EXPONENT);$/            chain.rls.exponent = EXPONENT_MAX;/
