s/header_fail && !range_step && !absent && !hold && !lane_fail_ctl;/header_fail \&\& !range_step \&\& !absent \&\& !lane_fail_ctl;/
