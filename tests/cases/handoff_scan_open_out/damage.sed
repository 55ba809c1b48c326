s/\.Y(scan_out\[5\])/.Y(scan_case_open)/
