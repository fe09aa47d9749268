s/^      oldest_spec_valid_q <= 1'b0;$/      oldest_spec_valid_q <= 1'b1;/
