# file: model/src/tracker/tracker.cpp
# expect: full load and 100 RB every slot: [0-9]* restarts, 0 of
s/^        if (changed \&\& chain.steady >= LOAD_STEADY_WINDOWS) {$/        if (changed) {/
