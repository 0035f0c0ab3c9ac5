# file: model/src/tracker/tracker.cpp
# expect: change of load: 3 moves
s/chain.move_due == 0 && chain.hold == 0 && result.valid/chain.move_due == 0 \&\& result.valid/
