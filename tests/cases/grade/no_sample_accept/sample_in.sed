s/sample_accept <= accept;/sample_accept <= 1'b0;/
