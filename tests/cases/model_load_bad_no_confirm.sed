# file: model/src/tracker/tracker.cpp
# expect: 89 RB to full load: 1 restart at window 0 after the change
# expect: full load and 100 RB every slot: [1-9][0-9]* restarts
s/^        } else if (chain.confirm > 0) {$/        }\n        if (chain.confirm > 0) {/
s/^            restart = ++chain.confirm > LOAD_CONFIRM_WINDOWS;$/            restart = ++chain.confirm > 1;/
