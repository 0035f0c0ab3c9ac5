# expect: L6 re-acquisition
s/^    chain.lag = limit_lag(job.peak_lag\[index\]);$/    chain.lag = job.peak_lag[index];/
