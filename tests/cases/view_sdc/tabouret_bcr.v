module tabouret_bcr (clk_core, hsel, hreadyout);
 input clk_core;
 input hsel;
 output hreadyout;

 wire n1;
 wire n2;
 wire one;

 sg13g2_buf_1 u_in (.A(hsel), .X(n1));
 sg13g2_dfrbpq_1 u_reg (.CLK(clk_core), .D(n1), .Q(n2), .RESET_B(one));
 sg13g2_tiehi u_tie (.L_HI(one));
 sg13g2_buf_1 u_out (.A(n2), .X(hreadyout));
endmodule
