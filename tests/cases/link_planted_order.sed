s/assign range_delta = range_runs == '0 ? 2'd1 : 2'd3;/assign range_delta = range_runs == '0 ? 2'd1 : 2'd1;/
