s/lane_slip\[l\] <= skew_range ? lane_slip\[l\] - 2'd1 : lane_slip\[l\] + 2'd1;/lane_slip[l] <= lane_slip[l];/
