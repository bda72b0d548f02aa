# Lacewing-MCTX detailed route

source $::env(PROJECT_ROOT)/flow/backend_common.tcl

read_db $flow_out/5_1_grt.odb
set block [ord::get_db_block]
file delete {*}[glob -nocomplain $flow_out/reports/5_route_*]
read_built_constraints
set_route_layers

# Detailed route
detailed_route -output_drc $flow_out/reports/5_route_drc.rpt \
    -droute_end_iter $setting(ROUTE_END_ITERATION) -verbose 1

# Count the nets that break the antenna rules on the real wires
proc antenna_violations {report} {
    utl::teeStringBegin
    check_antennas -report_file $report
    set messages [utl::teeStringEnd]
    set nets 0
    regexp {Found (\d+) net violations} $messages -> nets
    return $nets
}

# Mend antenna violations and route the changed nets again
# Fill comes out first so that the diodes can stand beside the gates.
for {set round 1} {$round <= 2} {incr round} {
    set antenna_nets [antenna_violations $flow_out/reports/5_route_antenna_$round.rpt]
    puts "route: round $round, $antenna_nets nets break the antenna rules"
    if {$antenna_nets == 0} {
        break
    }
    remove_fillers
    repair_antennas $setting(ANTENNA_DIODE) -iterations 1 -ratio_margin $setting(ANTENNA_RATIO_MARGIN)
    filler_placement $setting(FILL_CELLS)
    global_connect
    check_placement -verbose
    detailed_route -output_drc $flow_out/reports/5_route_drc.rpt \
        -droute_end_iter $setting(ROUTE_END_ITERATION) -verbose 1
}
set antenna_nets [antenna_violations $flow_out/reports/5_route_antenna.rpt]
puts "route: $antenna_nets nets break the antenna rules after detailed routing"
write_db $flow_out/5_route.odb
