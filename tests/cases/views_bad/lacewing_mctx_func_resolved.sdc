current_design lacewing_mctx
create_clock -name core_clk -period 7.1000 [get_ports {clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {apb_paddr[0]}]
