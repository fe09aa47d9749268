s/^      s3_valid <= 1'b0;$/      s3_valid <= 1'b1;/
