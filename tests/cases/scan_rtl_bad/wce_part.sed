s/assign scan_out = 10'd0;/assign scan_out = 10'd1;/
