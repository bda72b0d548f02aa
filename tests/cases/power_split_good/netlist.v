// Small clock tree with every group of the power split

module lacewing_mctx (clk, pclk, en, d, q);
  input clk;
  input pclk;
  input en;
  input d;
  output [3:0] q;
  wire low;
  wire clk_root;
  wire clk_leaf0;
  wire clk_leaf1;
  wire gclk;
  wire gclk_b;
  wire gclk_leaf;
  wire sram_clk0;
  wire sram_clk1;
  wire pclk_leaf;
  wire d_buf;
  wire d_nand;
  wire load_out;
  wire spare_q;
  wire [63:0] mem_dout;

  // core clock root and its leaves
  sg13g2_buf_16 clkbuf_0_clk (.A(clk), .X(clk_root));
  sg13g2_buf_16 clkbuf_leaf_0_clk (.A(clk_root), .X(clk_leaf0));
  sg13g2_buf_16 clkbuf_leaf_1_clk (.A(clk_root), .X(clk_leaf1));
  sg13g2_antennanp ANTENNA_1 (.A(clk_root));
  sg13g2_inv_2 clkload0 (.A(clk_leaf0), .Y(load_out));

  // gated branch through two inverters
  sg13g2_slgcp_1 u_gate (.CLK(clk_leaf1), .GATE(en), .GCLK(gclk));
  sg13g2_inv_4 clkinv_0 (.A(gclk), .Y(gclk_b));
  sg13g2_inv_4 clkinv_1 (.A(gclk_b), .Y(gclk_leaf));

  // SRAM branch
  sg13g2_buf_2 sram_clkbuf_u_mem (.A(clk_root), .X(sram_clk0));
  sg13g2_dlygate4sd1_1 sram_clktrim_u_mem_0 (.A(sram_clk0), .X(sram_clk1));
  RM_IHPSG13_1P_64x64_c2_bm_bist u_mem (.A_CLK(sram_clk1), .A_DOUT(mem_dout));

  // APB clock
  sg13g2_buf_4 clkbuf_0_pclk (.A(pclk), .X(pclk_leaf));

  // registers
  sg13g2_sdfrbpq_1 r0 (.CLK(clk_leaf0), .D(d_nand), .Q(q[0]), .RESET_B(en), .SCD(low), .SCE(low));
  sg13g2_sdfrbpq_1 r1 (.CLK(clk_leaf0), .D(d_buf), .Q(q[1]), .RESET_B(en), .SCD(low), .SCE(low));
  sg13g2_sdfrbpq_1 r2 (.CLK(gclk_leaf), .D(d_buf), .Q(q[2]), .RESET_B(en), .SCD(low), .SCE(low));
  sg13g2_sdfrbpq_1 r3 (.CLK(pclk_leaf), .D(mem_dout[0]), .Q(q[3]), .RESET_B(en), .SCD(low), .SCE(low));
  sg13g2_sdfrbpq_1 spare_ff (.CLK(low), .D(low), .Q(spare_q), .RESET_B(low), .SCD(low), .SCE(low));

  // logic
  sg13g2_tielo tie_lo (.L_LO(low));
  sg13g2_buf_1 fanout1 (.A(d), .X(d_buf));
  sg13g2_nand2_1 _10_ (.A(d_buf), .B(q[1]), .Y(d_nand));
endmodule
