VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 1600000 120000 ) ;

COMPONENTS 57 ;
    - u_context.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 20000 60480 ) N ;
    - u_regs.q\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 384000 15120 ) FS ;
    - u_regs.q\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 422400 15120 ) FS ;
    - u_regs.q\[2\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 460800 15120 ) FS ;
    - u_regs.q\[3\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 499200 15120 ) FS ;
    - u_regs.q\[4\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 537600 15120 ) FS ;
    - u_regs.q\[5\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 576000 15120 ) FS ;
    - u_regs.q\[6\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 614400 15120 ) FS ;
    - u_regs.q\[7\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 652800 15120 ) FS ;
    - clkbuf_0_clk sg13g2_buf_16 + SOURCE TIMING + PLACED ( 403200 30240 ) FS ;
    - clkbuf_leaf_0_clk sg13g2_buf_16 + SOURCE TIMING + PLACED ( 480000 22680 ) N ;
    - u_regs.u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 441600 22680 ) N ;
    - _1200_ sg13g2_nand2_1 + PLACED ( 364800 37800 ) N ;
    - _1201_ sg13g2_nor2_1 + PLACED ( 364800 45360 ) FS ;
    - _1202_ sg13g2_a21oi_1 + PLACED ( 364800 52920 ) N ;
    - _1203_ sg13g2_xor2_1 + PLACED ( 376320 68040 ) N ;
    - _1204_ sg13g2_inv_1 + PLACED ( 364800 68040 ) N ;
    - _1205_ sg13g2_buf_2 + PLACED ( 364800 75600 ) FS ;
    - _1206_ sg13g2_nand2_1 + PLACED ( 381120 37800 ) N ;
    - _1207_ sg13g2_nor2_1 + PLACED ( 381120 45360 ) FS ;
    - _1208_ sg13g2_a21oi_1 + PLACED ( 381120 52920 ) N ;
    - _1209_ sg13g2_xor2_1 + PLACED ( 381120 60480 ) FS ;
    - _1210_ sg13g2_inv_1 + PLACED ( 381120 68040 ) N ;
    - _1211_ sg13g2_buf_2 + PLACED ( 381120 75600 ) FS ;
    - _1212_ sg13g2_nand2_1 + PLACED ( 397440 37800 ) N ;
    - _1213_ sg13g2_nor2_1 + PLACED ( 397440 45360 ) FS ;
    - _1214_ sg13g2_a21oi_1 + PLACED ( 397440 52920 ) N ;
    - _1215_ sg13g2_xor2_1 + PLACED ( 397440 60480 ) FS ;
    - _1216_ sg13g2_inv_1 + PLACED ( 397440 68040 ) N ;
    - _1217_ sg13g2_buf_2 + PLACED ( 397440 75600 ) FS ;
    - _1218_ sg13g2_nand2_1 + PLACED ( 413760 37800 ) N ;
    - _1219_ sg13g2_nor2_1 + PLACED ( 413760 45360 ) FS ;
    - _1220_ sg13g2_a21oi_1 + PLACED ( 413760 52920 ) N ;
    - _1221_ sg13g2_xor2_1 + PLACED ( 413760 60480 ) FS ;
    - _1222_ sg13g2_inv_1 + PLACED ( 413760 68040 ) N ;
    - _1223_ sg13g2_buf_2 + PLACED ( 413760 75600 ) FS ;
    - _1224_ sg13g2_nand2_1 + PLACED ( 430080 37800 ) N ;
    - _1225_ sg13g2_nor2_1 + PLACED ( 430080 45360 ) FS ;
    - _1226_ sg13g2_a21oi_1 + PLACED ( 430080 52920 ) N ;
    - _1227_ sg13g2_xor2_1 + PLACED ( 430080 60480 ) FS ;
    - _1228_ sg13g2_inv_1 + PLACED ( 430080 68040 ) N ;
    - _1229_ sg13g2_buf_2 + PLACED ( 430080 75600 ) FS ;
    - _1230_ sg13g2_nand2_1 + PLACED ( 446400 37800 ) N ;
    - _1231_ sg13g2_nor2_1 + PLACED ( 446400 45360 ) FS ;
    - _1232_ sg13g2_a21oi_1 + PLACED ( 446400 52920 ) N ;
    - _1233_ sg13g2_xor2_1 + PLACED ( 446400 60480 ) FS ;
    - _1234_ sg13g2_inv_1 + PLACED ( 446400 68040 ) N ;
    - _1235_ sg13g2_buf_2 + PLACED ( 446400 75600 ) FS ;
    - hold7 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 576000 30240 ) FS ;
    - u_apb.prdata\[3\]$_DFF_PN0_ sg13g2_sdfrbpq_2
      + SOURCE NETLIST
      + PLACED ( 614400 30240 ) FS
      ;
    - hold8 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 672000 30240 ) FS ;
    - FILLER_5_700 sg13g2_fill_8 + SOURCE DIST + PLACED ( 672000 37800 ) N ;
    - FILLER_6_700 sg13g2_fill_1 + SOURCE DIST + PLACED ( 672000 45360 ) FS ;
    - FILLER_7_700 sg13g2_fill_4 + SOURCE DIST + PLACED ( 672000 52920 ) N ;
    - DECAP_3_710 sg13g2_decap_4 + SOURCE DIST + PLACED ( 681600 22680 ) N ;
    - DECAP_2_710 sg13g2_decap_8 + SOURCE DIST + PLACED ( 681600 15120 ) FS ;
    - FILLER_4_702 sg13g2_fill_1 + SOURCE DIST + PLACED ( 673920 30240 ) FS ;
END COMPONENTS

END DESIGN
