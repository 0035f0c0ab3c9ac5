s/^        if (job_ready\[g\] || !job_running\[g\])$/        if (1'b1)/
