# file: model/src/tracker/tracker.cpp
# expect: full load and 100 RB every slot: 0 restarts, [0-9]* of 480 windows released
s/^            chain.confirm = chain.steady >= LOAD_STEADY_WINDOWS ? 1 : 0;$/            chain.confirm = 1;/
