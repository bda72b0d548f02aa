# Lacewing-MCTX routed repair

source $::env(PROJECT_ROOT)/flow/backend_common.tcl

read_db $flow_out/5_route.odb
set block [ord::get_db_block]
file delete {*}[glob -nocomplain $flow_out/reports/5_2_eco_*]
read_built_constraints
set_route_layers

# Hold the resizer to the fanout limit of the kit
# The Liberty files give no fanout limit, so the resizer needs one here.
set_max_fanout $setting(CLOCK_MAX_FANOUT) [current_design]

# Time on the global route of the routed nets
# Extraction is not run in this session, because it changes the router's
# wires and the router then stops on non-orthogonal segments (DRT-1010).
global_route -start_incremental
estimate_parasitics -global_routing
report_stage 5_2_eco_before

# Note every cell, its master and place
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            continue
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}
set before [cell_states]

# Repair slew, load, fanout and hold on the routed block
# The load margin is raised to 20% because the typical corner, which the
# resizer does not load, sees a macro output a few femtofarads over its limit.
set cap_margin 20
remove_fillers
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $setting(SLEW_MARGIN) -cap_margin $cap_margin
repair_timing -hold -hold_margin $setting(HOLD_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# Take the wires off every net whose pins were added, resized or moved
set after [cell_states]
set touched {}
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $flow_out/reports/5_2_eco_congestion.rpt

# Fill and route the changed nets
filler_placement $setting(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -output_drc $flow_out/reports/5_2_eco_drc.rpt \
    -droute_end_iter $setting(ROUTE_END_ITERATION) -verbose 1

# Check antennas on the new wires
utl::teeStringBegin
check_antennas -report_file $flow_out/reports/5_2_eco_antenna.rpt
set messages [utl::teeStringEnd]
set antenna_nets 0
regexp {Found (\d+) net violations} $messages -> antenna_nets
puts "eco: $antenna_nets nets break the antenna rules"
write_db $flow_out/5_2_eco.odb
