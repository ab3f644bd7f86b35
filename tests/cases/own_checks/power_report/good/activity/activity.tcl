set "::so::activity(clk_core)" {2.4e+08 0.5}
