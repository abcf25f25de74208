module gate_case (clk, rst_n, enable_in, d, q);
  input clk;
  input rst_n;
  input enable_in;
  input [1:0] d;
  output [6:0] q;
  wire [1:0] state;
  wire buffered;
  wire inverted;
  wire both;
  wire floating;
  wire low;
  wire copy;

  sg13g2_dfrbpq_1 r_state0 (.CLK(clk), .RESET_B(rst_n), .D(d[0]), .Q(state[0]));
  sg13g2_dfrbpq_1 r_state1 (.CLK(clk), .RESET_B(rst_n), .D(d[1]), .Q(state[1]));
  sg13g2_buf_1 u_buffer (.A(state[0]), .X(buffered));
  sg13g2_inv_1 u_inverter (.A(buffered), .Y(inverted));
  sg13g2_and2_1 u_and (.A(state[0]), .B(state[1]), .X(both));
  sg13g2_tielo u_tie (.L_LO(low));
  assign copy = state[1];

  sg13g2_slgcp_1 g_register (.CLK(clk), .GATE(inverted), .SCE(1'b0), .GCLK(q[0]));
  sg13g2_slgcp_1 g_assign (.CLK(clk), .GATE(copy), .SCE(1'b0), .GCLK(q[1]));
  sg13g2_slgcp_1 g_logic (.CLK(clk), .GATE(both), .SCE(1'b0), .GCLK(q[2]));
  sg13g2_slgcp_1 g_port (.CLK(clk), .GATE(enable_in), .SCE(1'b0), .GCLK(q[3]));
  sg13g2_slgcp_1 g_floating (.CLK(clk), .GATE(floating), .SCE(1'b0), .GCLK(q[4]));
  sg13g2_slgcp_1 g_tied (.CLK(clk), .GATE(low), .SCE(1'b0), .GCLK(q[5]));
  sg13g2_slgcp_1 g_constant (.CLK(clk), .GATE(1'b1), .SCE(1'b0), .GCLK(q[6]));
endmodule
