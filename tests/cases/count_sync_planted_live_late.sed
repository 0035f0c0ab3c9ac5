s/^      dst_count <= src_up_q ? binary_q : '0;$/      dst_count <= src_up ? binary_q : '0;/
