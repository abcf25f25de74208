s/scan_clk/test_clk/g
