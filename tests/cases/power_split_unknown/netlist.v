module power_split_case (clk, rst_n, a, q);
  input clk;
  input rst_n;
  input a;
  output q;
  wire clknet_0_clk;
  wire n1;
  wire n2;
  wire n3;
  wire core_clk;
  wire capture_clk;
  wire din_clk;
  wire held_clk;
  wire entry_clk;
  wire spare_0_tie_0_net;

  sg13g2_buf_16 clkbuf_0_clk (.A(clk), .X(clknet_0_clk));
  sg13g2_nand2_1 _00001_ (.A(a), .B(q), .Y(n1));
  sg13g2_dlygate4sd3_1 hold7 (.A(n1), .X(n2));
  sg13g2_buf_2 debug_probe_3 (.A(n2), .X(n3));
  sg13g2_sdfrbpq_1 \g_table[0].u_table.read_data[0]$_DFF_PN0_  (.CLK(clknet_0_clk), .D(n3), .RESET_B(rst_n),
    .SCD(q), .SCE(rst_n), .Q(q));
  sg13g2_slgcp_1 \u_core_gate.u_cell  (.CLK(clknet_0_clk), .GATE(n1), .SCE(rst_n), .GCLK(core_clk));
  sg13g2_slgcp_1 \u_seq.u_capture_gate.u_cell  (.CLK(clknet_0_clk), .GATE(n1), .SCE(rst_n), .GCLK(capture_clk));
  sg13g2_slgcp_1 \g_table[0].u_table.u_din_gate.u_cell  (.CLK(clknet_0_clk), .GATE(n1), .SCE(rst_n), .GCLK(din_clk));
  sg13g2_slgcp_1 \g_table[0].u_table.g_hold[1].u_gate.u_cell  (.CLK(clknet_0_clk), .GATE(n1), .SCE(rst_n), .GCLK(held_clk));
  sg13g2_slgcp_1 \g_pin[3].u_pin.u_entry_gate.u_cell  (.CLK(clknet_0_clk), .GATE(n1), .SCE(rst_n), .GCLK(entry_clk));
  sg13g2_inv_2 spare_0_0 (.A(spare_0_tie_0_net), .Y());
  sg13g2_sdfrbpq_1 spare_0_8 (.CLK(spare_0_tie_0_net), .D(spare_0_tie_0_net), .RESET_B(spare_0_tie_0_net),
    .SCD(spare_0_tie_0_net), .SCE(spare_0_tie_0_net), .Q());
  sg13g2_tielo spare_0_tie_0 (.L_LO(spare_0_tie_0_net));
  sg13g2_fill_8 FILLER_0_0 ();
endmodule
