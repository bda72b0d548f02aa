# Weak buffer in the routed clock tree

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(DB)
set block [ord::get_db_block]

# Refuse a database without a routed tree
set clock_net [[$block findBTerm clk] getNet]
if {[llength [$clock_net getITerms]] > 16 || [$clock_net getWire] eq "NULL"} {
    puts "weak_buffer: FAIL, $::env(DB) has no routed clock tree"
    exit 1
}
read_spef $::env(SPEF)

# Pick the tree buffer with the most load capacitance
set chosen ""
set most 0.0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set load [sta::Net_capacitance [get_nets [$net getName]] [sta::cmd_scene] max]
    if {$load > $most} {
        set chosen $inst
        set most $load
        set loads [expr {[llength [$net getITerms]] - 1}]
    }
}
if {$chosen eq ""} {
    puts "weak_buffer: FAIL, no clock buffer found"
    exit 1
}

# Swap it for the weakest buffer in place
# The name, pins and wires stay, so the routed SPEF still fits the copy.
set name [$chosen getName]
set old [[$chosen getMaster] getName]
replace_cell [get_cells $name] sg13g2_buf_1
puts [format "weak_buffer: %s (%s, %d loads, %.0f fF) is now sg13g2_buf_1" $name $old $loads [expr {$most * 1e15}]]
write_db $::env(OUT)
puts "weak_buffer: wrote $::env(OUT)"
