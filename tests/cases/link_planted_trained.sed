s/bad  <= trained_d && (nibble_bad || idle_bad);/bad  <= trained \&\& (nibble_bad || idle_bad);/
