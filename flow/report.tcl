# Placement reports

set reports $flow_out/reports

# Worst setup paths at the slow corner
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $reports/3_place_setup.rpt

# Start, end and logic depth of the fifty worst setup endpoints
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
set summary [open $reports/3_place_paths.txt w]
puts $summary [format "%-8s %-5s %-60s %s" slack depth startpoint endpoint]
foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [get_full_name [get_cells -of_objects $pin]]
        if {[lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    puts $summary [format "%-8.3f %-5d %-60s %s" [get_property $path slack] [expr {[llength $cells] - 2}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary

# Summary figures
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set summary [open $reports/3_place_summary.txt w]
puts $summary [format "setup WNS slow    %.3f ns" [sta::time_sta_ui [expr {min(0, $setup_wns)}]]]
puts $summary [format "setup worst slack %.3f ns" [sta::time_sta_ui $setup_wns]]
puts $summary [format "setup TNS slow    %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold worst slack  %.3f ns (ideal clocks)" [sta::time_sta_ui $hold_wns]]
puts $summary "setup violations  [sta::endpoint_violation_count max]"
utl::teeStringBegin
report_design_area
puts -nonewline $summary [utl::teeStringEnd]
close $summary
puts [exec cat $reports/3_place_summary.txt]
puts [exec head -12 $reports/3_place_paths.txt]
