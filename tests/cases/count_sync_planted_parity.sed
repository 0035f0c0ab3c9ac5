s/^      for (int n = i \/ 4 + 1; n < NIBBLES; n++) binary\[i\] = binary\[i\] ^ nibble_q\[n\];$/      for (int n = i \/ 4 + 1; n < NIBBLES - 1; n++) binary[i] = binary[i] ^ nibble_q[n];/
