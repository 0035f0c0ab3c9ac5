/^      tx_byte <= .0;$/d
