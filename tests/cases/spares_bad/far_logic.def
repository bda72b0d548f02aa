VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 1440000 120000 ) ;

COMPONENTS 22 ;
    - spare_c00_sdfrbpq_1 sg13g2_sdfrbpq_1 + PLACED ( 40320 22680 ) N ;
    - spare_c00_mux2_1 sg13g2_mux2_1 + PLACED ( 73920 22680 ) N ;
    - spare_c00_dlygate4sd3_1 sg13g2_dlygate4sd3_1 + PLACED ( 83520 22680 ) N ;
    - spare_c00_xor2_1 sg13g2_xor2_1 + PLACED ( 92160 22680 ) N ;
    - spare_c00_a21o_1_0 sg13g2_a21o_1 + PLACED ( 99840 22680 ) N ;
    - spare_c00_a21o_1_1 sg13g2_a21o_1 + PLACED ( 106560 22680 ) N ;
    - spare_c00_nand2_1_0 sg13g2_nand2_1 + PLACED ( 113280 22680 ) N ;
    - spare_c00_nand2_1_1 sg13g2_nand2_1 + PLACED ( 40320 30240 ) FS ;
    - spare_c00_nand2_1_2 sg13g2_nand2_1 + PLACED ( 44160 30240 ) FS ;
    - spare_c00_nor2_1 sg13g2_nor2_1 + PLACED ( 48000 30240 ) FS ;
    - spare_c00_buf_1 sg13g2_buf_1 + PLACED ( 51840 30240 ) FS ;
    - spare_c00_inv_1_0 sg13g2_inv_1 + PLACED ( 55680 30240 ) FS ;
    - spare_c00_inv_1_1 sg13g2_inv_1 + PLACED ( 58560 30240 ) FS ;
    - spare_c00_antennanp sg13g2_antennanp + PLACED ( 61440 30240 ) FS ;
    - spare_c00_tielo sg13g2_tielo + PLACED ( 64320 30240 ) FS ;
    - spare_c00_tiehi sg13g2_tiehi + PLACED ( 68160 30240 ) FS ;
    - _1300_ sg13g2_nand2_1 + PLACED ( 60480 60480 ) N ;
    - _1301_ sg13g2_nand2_1 + PLACED ( 160320 22680 ) N ;
    - _1302_ sg13g2_nand2_1 + PLACED ( 280320 45360 ) N ;
    - _1303_ sg13g2_nand2_1 + PLACED ( 1300800 68040 ) N ;
    - _1400_ sg13g2_fill_8 + PLACED ( 200640 22680 ) N ;
    - _1401_ sg13g2_tiehi + PLACED ( 1400640 22680 ) N ;
END COMPONENTS

END DESIGN
