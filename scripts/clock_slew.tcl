# Clock tree slew

set db_file $::env(DB)
set corner $::env(CORNER)
set mode $::env(MODE)
set limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 0.8}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set extra_sdc [expr {[info exists ::env(SDC_EXTRA)] ? $::env(SDC_EXTRA) : ""}]
set project [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set clock_ports {core_clk clk apb_clk pclk}
set tag "$corner/$mode"

proc fail {message} {
    puts "clock_slew: FAIL at $::tag, $message"
    exit 1
}

# Check the inputs before the long reads
# A SPEF is required, since estimated parasitics on a routed tree read far
# below the extraction.
if {$spef eq ""} {
    fail "no SPEF given"
}
set sdc_files [list $project/constraints/$mode.sdc]
if {$extra_sdc ne ""} {
    lappend sdc_files $extra_sdc
}
foreach file [list $db_file $spef {*}$sdc_files] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# Read one corner only
# With both corners in one session the arrivals and slews of the two mix.
switch $corner {
    slow {
        set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        set sram_corner slow_1p08V_125C
    }
    fast {
        set cell_lib $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        set sram_corner fast_1p32V_m55C
    }
    default {
        fail "unknown corner $corner"
    }
}
read_liberty $cell_lib
foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
}
if {[catch {read_db $db_file} message]} {
    fail "cannot read $db_file: $message"
}
puts "clock_slew: read $db_file at the $corner corner"

# Read the mode and its additions
foreach file $sdc_files {
    if {[catch {read_sdc $file} message]} {
        fail "cannot read $file: $message"
    }
    puts "clock_slew: constraints from $file"
}
set_propagated_clock [all_clocks]
# The SPEF must belong to the database.
source $project/scripts/spef_match.tcl
set problems [read_matching_spef $spef]
foreach problem $problems {
    puts "clock_slew: $problem"
}
if {[llength $problems]} {
    fail "$spef does not match the database: [lindex $problems 0]"
}
puts "clock_slew: parasitics from $spef"

# Name what a cell does in the tree
proc cell_kind {pin} {
    set cell [[$pin instance] cell]
    if {$cell eq "NULL"} {
        return other
    }
    set name [$cell name]
    if {$name in $::srams} {
        return sram
    }
    switch -regexp -- $name {
        {^sg13g2_s?lgcp} { return "clock gate" }
        {^sg13g2_inv} { return inverter }
        {^sg13g2_(buf|dly)} { return buffer }
        {^sg13g2_mux} { return mux }
        {^sg13g2_antenna} { return "antenna diode" }
        default { return logic }
    }
}

# Trace each tree from its port
# The walk follows wires and combinational arcs in the timing graph and stops
# at clock-to-output arcs, so gated and muxed branches are found whatever
# their nets are typed.
array set kind {}
array set clock_of {}
set driver_pins {}
foreach {clock port} $clock_ports {
    set port_object [get_ports -quiet $port]
    if {$port_object eq ""} {
        fail "no port $port"
    }
    set queue [list [sta::get_port_pin $port_object]]
    set sinks 0
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        set name [get_full_name $pin]
        if {[info exists kind($name)]} {
            continue
        }
        set roles {}
        set next {}
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                set role [$edge role]
                lappend roles $role
                if {$role in {wire combinational}} {
                    lappend next [$edge to_pin]
                }
            }
            $edges finish
        }
        if {[$pin is_top_level_port]} {
            set kind($name) port
        } elseif {"Reg Clk to Q" in $roles || "Latch En to Q" in $roles} {
            set kind($name) [expr {[cell_kind $pin] eq "sram" ? "sram clock" : "register clock"}]
            incr sinks
        } elseif {[get_property $pin direction] ne "input"} {
            set kind($name) "[cell_kind $pin] output"
        } else {
            set kind($name) "[cell_kind $pin] input"
        }
        if {"wire" in $roles} {
            lappend driver_pins $name
        }
        set clock_of($name) $clock
        set pin_of($name) $pin
        lappend queue {*}$next
    }
    if {$sinks == 0} {
        fail "the tree of $port reaches no register"
    }
}

# Stop on a tree net without parasitics
# Floating outputs of the dummy loads have no wire and are not listed.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
set missing {}
foreach name $driver_pins {
    if {[string first " $name\n" "$unannotated\n"] >= 0} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    fail "[llength $missing] clock nets without parasitics in $spef, first [lindex $missing 0]"
}

# Measure every pin of both trees
set rows {}
set untimed {}
foreach name [array names kind] {
    set pin $pin_of($name)
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] || ($rise == 0 && $fall == 0)} {
        lappend untimed $name
        continue
    }
    lappend rows [list $name $kind($name) $clock_of($name) [expr {max($rise, $fall)}] $rise $fall]
}
set rows [lsort -real -decreasing -index 3 $rows]

# Report by clock and kind
foreach {clock port} $clock_ports {
    array unset count
    array unset worst
    foreach row $rows {
        lassign $row name pin_kind pin_clock slew
        if {$pin_clock ne $clock} {
            continue
        }
        incr count($pin_kind)
        if {![info exists worst($pin_kind)]} {
            set worst($pin_kind) [list $slew $name]
        }
    }
    foreach pin_kind [lsort [array names count]] {
        lassign $worst($pin_kind) slew name
        puts [format "clock_slew: %-8s %-20s %5d pins, worst %.3f ns at %s" \
            $clock $pin_kind $count($pin_kind) $slew $name]
    }
}

# List the worst pins
puts "clock_slew: worst pins at $tag"
foreach row [lrange $rows 0 9] {
    lassign $row name pin_kind clock slew rise fall
    puts [format "clock_slew:   %.3f ns (rise %.3f, fall %.3f)  %-8s %-20s %s" \
        $slew $rise $fall $clock $pin_kind $name]
}

# Judge against the limit
set over {}
foreach row $rows {
    if {[lindex $row 3] > $limit} {
        lappend over $row
    }
}
foreach row [lrange $over 0 19] {
    lassign $row name pin_kind clock slew
    puts [format "clock_slew: over the limit, %.3f ns at %s (%s, %s)" $slew $name $pin_kind $clock]
}
if {[llength $untimed]} {
    fail "[llength $untimed] tree pins have no slew, first [lindex [lsort $untimed] 0]"
}
lassign [lindex $rows 0] worst_name -> -> worst_slew
set summary [format "worst %.3f ns at %s, %d of %d pins over the limit of %.3f ns" \
    $worst_slew $worst_name [llength $over] [llength $rows] $limit]
if {[llength $over]} {
    fail $summary
}
puts "clock_slew: PASS at $tag, $summary"
