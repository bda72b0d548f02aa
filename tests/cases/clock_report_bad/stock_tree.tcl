# Stock clock tree on the placed database

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(DB)
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
source $platform/setRC.tcl

# Build the tree with the stock balancing, which puts the SRAM clock pins on
# the same insertion delay as the registers and so gives no lead.
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100
detailed_placement
write_db $::env(OUT)
puts "stock_tree: wrote $::env(OUT)"
