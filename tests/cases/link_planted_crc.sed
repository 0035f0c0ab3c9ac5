s/dfr.ok    <= last_crc == last_trailer;/dfr.ok    <= 1'b1;/
