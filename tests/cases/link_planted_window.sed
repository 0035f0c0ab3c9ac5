s/window_start\[l\] <= 4'd2 + 4'(frame_slip) + 4'(lane_slip\[l\]);/window_start[l] <= 4'd3 + 4'(frame_slip) + 4'(lane_slip[l]);/
