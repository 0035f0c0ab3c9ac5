/^  logic        \[GROUPS-1:0\]         job_running;$/a\
  logic        [GROUPS-1:0]         job_taken;
s/^        if (job_ready\[g\] || !job_running\[g\])$/        if (job_ready[g] || !job_running[g] || job_taken[g])/
/^          group_est_cfg\[g\] <= est_cfg;$/a\
        job_taken[g] <= job_valid[g] \&\& job_ready[g];
