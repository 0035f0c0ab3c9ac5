s/^  logic src_up_q;$/  logic src_up_q;\
  logic src_up_early;/
s/^      src_up_q  <= src_up;$/      src_up_early <= src_up;\
      src_up_q     <= src_up_early;/
