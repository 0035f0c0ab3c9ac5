# file: model/src/tracker/tracker.cpp
# expect: random load every slot for 50 ms, then 82 RB at the upper edge: 0 restart
s/^            restart = chain.steady + 1 == LOAD_STEADY_WINDOWS;$/            restart = false;/
