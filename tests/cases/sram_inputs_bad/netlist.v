// Symbol buffer with a reset on one address register

module lacewing_mctx (clk, rst_n, req, addr, wdata, rdata);
  input clk;
  input rst_n;
  input req;
  input [7:0] addr;
  input [31:0] wdata;
  output [31:0] rdata;
  wire high;
  wire low;
  wire men_q;
  wire [7:0] addr_q;
  wire [31:0] wdata_q;

  sg13g2_tiehi u_tie_high (.L_HI(high));
  sg13g2_tielo u_tie_low (.L_LO(low));

  sg13g2_dfrbpq_1 men_q_reg (.CLK(clk), .D(req), .Q(men_q), .RESET_B(high));
  sg13g2_dfrbpq_1 \addr_q_reg[0] (.CLK(clk), .D(addr[0]), .Q(addr_q[0]), .RESET_B(high));
  sg13g2_dfrbpq_1 \addr_q_reg[1] (.CLK(clk), .D(addr[1]), .Q(addr_q[1]), .RESET_B(high));
  sg13g2_dfrbpq_1 \addr_q_reg[2] (.CLK(clk), .D(addr[2]), .Q(addr_q[2]), .RESET_B(high));
  sg13g2_dfrbpq_1 \addr_q_reg[3] (.CLK(clk), .D(addr[3]), .Q(addr_q[3]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \addr_q_reg[4] (.CLK(clk), .D(addr[4]), .Q(addr_q[4]), .RESET_B(high));
  sg13g2_dfrbpq_1 \addr_q_reg[5] (.CLK(clk), .D(addr[5]), .Q(addr_q[5]), .RESET_B(high));
  sg13g2_dfrbpq_1 \addr_q_reg[6] (.CLK(clk), .D(addr[6]), .Q(addr_q[6]), .RESET_B(high));
  sg13g2_dfrbpq_1 \addr_q_reg[7] (.CLK(clk), .D(addr[7]), .Q(addr_q[7]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[0] (.CLK(clk), .D(wdata[0]), .Q(wdata_q[0]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[1] (.CLK(clk), .D(wdata[1]), .Q(wdata_q[1]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[2] (.CLK(clk), .D(wdata[2]), .Q(wdata_q[2]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[3] (.CLK(clk), .D(wdata[3]), .Q(wdata_q[3]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[4] (.CLK(clk), .D(wdata[4]), .Q(wdata_q[4]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[5] (.CLK(clk), .D(wdata[5]), .Q(wdata_q[5]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[6] (.CLK(clk), .D(wdata[6]), .Q(wdata_q[6]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[7] (.CLK(clk), .D(wdata[7]), .Q(wdata_q[7]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[8] (.CLK(clk), .D(wdata[8]), .Q(wdata_q[8]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[9] (.CLK(clk), .D(wdata[9]), .Q(wdata_q[9]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[10] (.CLK(clk), .D(wdata[10]), .Q(wdata_q[10]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[11] (.CLK(clk), .D(wdata[11]), .Q(wdata_q[11]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[12] (.CLK(clk), .D(wdata[12]), .Q(wdata_q[12]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[13] (.CLK(clk), .D(wdata[13]), .Q(wdata_q[13]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[14] (.CLK(clk), .D(wdata[14]), .Q(wdata_q[14]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[15] (.CLK(clk), .D(wdata[15]), .Q(wdata_q[15]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[16] (.CLK(clk), .D(wdata[16]), .Q(wdata_q[16]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[17] (.CLK(clk), .D(wdata[17]), .Q(wdata_q[17]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[18] (.CLK(clk), .D(wdata[18]), .Q(wdata_q[18]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[19] (.CLK(clk), .D(wdata[19]), .Q(wdata_q[19]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[20] (.CLK(clk), .D(wdata[20]), .Q(wdata_q[20]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[21] (.CLK(clk), .D(wdata[21]), .Q(wdata_q[21]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[22] (.CLK(clk), .D(wdata[22]), .Q(wdata_q[22]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[23] (.CLK(clk), .D(wdata[23]), .Q(wdata_q[23]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[24] (.CLK(clk), .D(wdata[24]), .Q(wdata_q[24]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[25] (.CLK(clk), .D(wdata[25]), .Q(wdata_q[25]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[26] (.CLK(clk), .D(wdata[26]), .Q(wdata_q[26]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[27] (.CLK(clk), .D(wdata[27]), .Q(wdata_q[27]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[28] (.CLK(clk), .D(wdata[28]), .Q(wdata_q[28]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[29] (.CLK(clk), .D(wdata[29]), .Q(wdata_q[29]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[30] (.CLK(clk), .D(wdata[30]), .Q(wdata_q[30]), .RESET_B(high));
  sg13g2_dfrbpq_1 \wdata_q_reg[31] (.CLK(clk), .D(wdata[31]), .Q(wdata_q[31]), .RESET_B(high));

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk), .A_MEN(men_q), .A_WEN(low), .A_REN(men_q), .A_ADDR(addr_q), .A_DIN(wdata_q),
    .A_DLY(high), .A_DOUT(rdata), .A_BM({32{high}}), .A_BIST_CLK(low), .A_BIST_EN(low),
    .A_BIST_MEN(low), .A_BIST_WEN(low), .A_BIST_REN(low), .A_BIST_ADDR({8{low}}),
    .A_BIST_DIN({32{low}}), .A_BIST_BM({32{low}}));

endmodule
