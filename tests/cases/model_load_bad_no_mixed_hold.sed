# file: model/src/tracker/tracker.cpp
# expect: random load every slot, 0.3 sample off the lag: [1-9][0-9]* of [0-9]* released records beyond
/^        } else if (mixed_hold) {$/,+1d
