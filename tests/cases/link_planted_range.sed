s/lane_slip\[l\] <= lane_slip\[l\] - range_step;/lane_slip[l] <= lane_slip[l];/
