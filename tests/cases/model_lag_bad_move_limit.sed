# expect: L6 chain at lag 96 moving up
# expect: L6 chain at lag -96 moving down
s/^                if (limit_lag(chain.lag + sign) == chain.lag + sign)$/                if (true)/
