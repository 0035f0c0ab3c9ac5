# expect: L6 base lags
s/^        chains_\[i\].lag = limit_lag(targets\[i\].base_lag);$/        chains_[i].lag = targets[i].base_lag;/
