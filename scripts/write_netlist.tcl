# Logical netlist from a database

set db_file $::env(DB)
set netlist_file $::env(NETLIST)
set libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $libs/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_db $db_file
puts "write_netlist: read $db_file"

# Leave out fill, decap, tap and antenna cells
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    set type [[[ord::get_db] findMaster $master] getType]
    if {[string match {CORE_SPACER} $type] || [string match {CORE_WELLTAP} $type] ||
        [string match {CORE_ANTENNACELL} $type] || [string match {ENDCAP*} $type] ||
        [regexp {^sg13g2_(fill|decap|antenna)} $master]} {
        lappend physical $master
    }
}
if {[llength $physical]} {
    puts "write_netlist: leaving out [join $physical {, }]"
    write_verilog -remove_cells $physical $netlist_file
} else {
    write_verilog $netlist_file
}
puts "write_netlist: wrote $netlist_file"
