s/2'd2:    frame_base = 3'd2;/2'd2:    frame_base = 3'd3;/
