# Clock the SRAM of correlation way 0 straight from the clk port, ahead of the whole tree
/^ fakeram7_128x64 \\u_corr_table\.g_way\[0\]\.u_sram\.u_ram /,/;/ s/\.clk\([^)]*\)/.clk(clk)/
