0,/s_axi_rvalid <= 1'b0;/s//s_axi_rvalid <= s_axi_rvalid;/
