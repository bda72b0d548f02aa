# Common setup of the back-end stages

source $::env(PROJECT_ROOT)/flow/common.tcl

# Read the back-end settings
read_settings $project/flow/backend_settings.mk
read_stepping_settings

# Read the functional constraints with the tree built
# Port delays then refer to the register nearest the mean clock arrival.
proc read_built_constraints {} {
    global project platform
    set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}
    set ::clock_tree_built 1
    read_flow_sdc
    source $platform/setRC.tcl
}

# Route on Metal2 to Metal5 with the place stage's derating
proc set_route_layers {} {
    global setting
    set_routing_layers -signal $setting(MIN_ROUTING_LAYER)-$setting(MAX_ROUTING_LAYER) \
        -clock $setting(MIN_ROUTING_LAYER)-$setting(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment Metal2 $setting(ROUTE_ADJUST_METAL2)
    set_global_routing_layer_adjustment Metal3 $setting(ROUTE_ADJUST_METAL3)
    set_global_routing_layer_adjustment Metal4-Metal5 $setting(ROUTE_ADJUST_UPPER)
}

# Slack, hold and slew figures of one stage
proc report_stage {stage} {
    global flow_out
    set reports $flow_out/reports
    report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        > $reports/${stage}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        > $reports/${stage}_hold.rpt
    set summary [open $reports/${stage}_summary.txt w]
    foreach corner {slow fast} {
        foreach side {max min} check {setup hold} {
            set path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
            set slack [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
            puts $summary [format "%-5s %-5s worst slack %s ns" $corner $check $slack]
        }
    }
    puts $summary [format "setup TNS %.3f ns, hold TNS %.3f ns" \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts $summary "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
    puts -nonewline $summary [utl::teeStringEnd]
    close $summary
    puts [exec cat $reports/${stage}_summary.txt]
}
