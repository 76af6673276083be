s/assign scan_out\[47:40\] = 8'd0;/assign scan_out[47:40] = 8'h80;/
