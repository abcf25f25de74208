module power_split_case (clk, rst_n, a, q);
  input clk;
  input rst_n;
  input a;
  output q;
  wire clknet_0_clk;
  wire n1;
  wire n2;
  wire n3;

  sg13g2_buf_16 clkbuf_0_clk (.A(clk), .X(clknet_0_clk));
  sg13g2_nand2_1 _00001_ (.A(a), .B(q), .Y(n1));
  sg13g2_dlygate4sd3_1 hold7 (.A(n1), .X(n2));
  sg13g2_buf_2 debug_probe_3 (.A(n2), .X(n3));
  sg13g2_sdfrbpq_1 \g_table[0].u_table.read_data[0]$_DFF_PN0_  (.CLK(clknet_0_clk), .D(n3), .RESET_B(rst_n),
    .SCD(q), .SCE(rst_n), .Q(q));
  sg13g2_fill_8 FILLER_0_0 ();
endmodule
