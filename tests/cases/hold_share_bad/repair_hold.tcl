# Hold repair with a large margin on the placed database

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}
read_db $::env(DB)
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
source $platform/setRC.tcl

# Repair hold with ideal clocks and a 0.3 ns margin
# Without the SRAM clock lead every macro input needs delay cells, so the
# share comes out well over the limit.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.3 -max_buffer_percent 100 -max_utilization 95
write_db $::env(OUT)
puts "repair_hold: wrote $::env(OUT)"
