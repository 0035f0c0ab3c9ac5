s/bad_run >= lane_error_limit && bad_run >= 8'd2)/bad_run >= lane_error_limit)/
