# Lacewing-MCTX final database

source $::env(PROJECT_ROOT)/flow/backend_common.tcl

read_db $flow_out/5_2_eco.odb
set block [ord::get_db_block]
file delete {*}[glob -nocomplain $flow_out/reports/6_final_*]
read_built_constraints

# Write the database, DEF and netlist
# These go out ahead of extraction, which drops the router's patches.
write_db $flow_out/final.odb
write_def $flow_out/final.def
set physical_cells {}
foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
        lappend physical_cells [$master getName]
    }
}
write_verilog -remove_cells $physical_cells $flow_out/final.v

# Report on extracted parasitics
# The extraction is read back for each corner, as in the routed repair.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_out/final.spef
if {[catch {exec python3 $project/scripts/spef_opens.py $flow_out/final.spef} message]} {
    error "final: $message"
}
puts $message
read_corner_spefs $flow_out/final.spef
report_stage 6_final
report_clock_skew > $flow_out/reports/6_final_skew.rpt
report_clock_min_period >> $flow_out/reports/6_final_skew.rpt

# Count the router's markers and the placement figures
set drc_count 0
if {[file exists $flow_out/reports/5_2_eco_drc.rpt]} {
    set drc_count [llength [regexp -all -inline {violation type} [exec cat $flow_out/reports/5_2_eco_drc.rpt]]]
}
set summary [open $flow_out/reports/6_final_summary.txt a]
puts $summary "detailed route markers $drc_count"
close $summary
puts "final: $drc_count detailed route markers"
