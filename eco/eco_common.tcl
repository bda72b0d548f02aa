# Common setup of the B stepping

source $::env(PROJECT_ROOT)/flow/backend_common.tcl

# Read the ECO settings
set settings_file [open $project/eco/settings.mk]
foreach line [split [read $settings_file] "\n"] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        set setting($name) $value
    }
}
close $settings_file

# Find the A stepping's results
if {[info exists ::env(A_OUT)] && $::env(A_OUT) ne ""} {
    set a_out [file normalize $::env(A_OUT)]
} else {
    set a_out $project/build/flow/a
}
file mkdir $flow_out/reports

# Read the functional constraints of the B stepping with the tree built
proc read_b_constraints {} {
    global project platform
    set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}
    set ::clock_tree_built 1
    read_sdc $project/constraints/func.sdc
    read_sdc $project/eco/func_b.sdc
    source $platform/setRC.tcl
}

# Read an extraction back for each corner
# With both corners loaded at once, the clock wires drop out of the arrivals.
proc read_corner_spef {spef} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc physical_master {name} {
    return [expr {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]}]
}

# Database net of a pin as the timer names it
proc pin_db_net {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        return [[[ord::get_db_block] findBTerm $name] getNet]
    }
    return [[sta::sta_to_db_pin $pin] getNet]
}

# Pins and nets over the slew limit at one corner
proc slew_violators {corner} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators -verbose -scenes $corner
    set text [utl::redirectStringEnd]
    set pins {}
    set nets {}
    set worst 0.0
    foreach {-> pin slew} [regexp -all -inline -line {^Pin (\S+) .*\n.*\nslew\s+([0-9.]+)} $text] {
        lappend pins $pin
        set worst [expr {max($worst, $slew)}]
        set net [pin_db_net $pin]
        if {$net ne "NULL"} {
            dict set nets [$net getName] 1
        }
    }
    return [list [llength $pins] [dict size $nets] $worst]
}

# Worst slack and total negative slack at one corner
proc corner_slack {corner side} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr count
    }
    return [list $worst $total $count]
}

# Slew, hold and setup figures of one stage
proc report_b_stage {stage} {
    global flow_out
    set reports $flow_out/reports
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        > $reports/${stage}_setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        > $reports/${stage}_hold.rpt
    report_check_types -max_slew -violators -verbose > $reports/${stage}_slew.rpt
    set summary [open $reports/${stage}_summary.txt w]
    foreach corner {slow fast} {
        lassign [slew_violators $corner] pins nets worst
        puts $summary [format "%-4s slew  %d pins on %d nets over the limit, worst %.3f ns" $corner $pins $nets $worst]
    }
    foreach corner {slow fast} {
        foreach side {max min} check {setup hold} {
            lassign [corner_slack $corner $side] worst total count
            puts $summary [format "%-4s %-5s worst slack %s ns, TNS %.3f ns on %d endpoints" \
                $corner $check $worst $total $count]
        }
    }
    # Time the shift paths too, with the scan controls free
    unset_case_analysis [get_ports {scan_en test_mode}]
    foreach corner {slow fast} {
        lassign [corner_slack $corner min] worst total count
        puts $summary [format "%-4s hold  worst slack %s ns, TNS %.3f ns on %d endpoints, scan controls free" \
            $corner $worst $total $count]
    }
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    utl::redirectStringBegin
    report_check_types -max_capacitance -max_fanout -violators
    report_design_area
    puts -nonewline $summary [utl::redirectStringEnd]
    close $summary
    puts [exec cat $reports/${stage}_summary.txt]
}
