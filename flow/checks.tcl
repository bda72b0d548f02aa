# Flow checks that stop the place stage

set failures {}

# Constraints that match nothing
proc check_constraints {messages} {
    global failures
    foreach line [split $messages "\n"] {
        if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line]} {
            lappend failures "constraints: $line"
        }
    }
}

# Unconstrained endpoints, unclocked registers and loops
proc check_timing_setup {} {
    global failures setting
    utl::teeStringBegin
    if {[info exists setting(SPARE_CELLS)]} {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
    } else {
        check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    }
    foreach line [split [utl::teeStringEnd] "\n"] {
        if {[string trim $line] ne ""} {
            lappend failures "timing setup: $line"
        }
    }

    # Find registers without a clock, spare flops on their tie excepted
    # The timer's own list stops after 50 pins, and a layout with spares
    # holds more unclocked flops than that.
    if {[info exists setting(SPARE_CELLS)]} {
        foreach pin [all_registers -clock_pins] {
            if {[llength [get_property $pin clocks]]} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set net [[$inst findITerm CLK] getNet]
            if {![string match spare_c* [$inst getName]] || $net eq "NULL"
                || ![string match spare_c*_lo [$net getName]]} {
                lappend failures "timing setup: [get_full_name $pin] has no clock"
            }
        }
    }
}

# Macros fixed inside the core, on the grid and apart
proc check_macros {} {
    global failures
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend failures "macro: $name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "macro: $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend failures "macro: $name is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend failures "macro: $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
}

# Every supply pin on its net, and both grids whole
# Before placement only the fixed macros are held to the grid.
proc check_supplies {{mode placed}} {
    global failures
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $want} {
                lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
            }
        }
    }
    set options [expr {$mode eq "floorplan" ? "-floorplanning" : ""}]
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$options} message]} {
            lappend failures "supply: $net grid: $message"
        }
    }
}

# Write the failed database and stop on any failure
proc stop_on_failures {stage} {
    global failures flow_out
    if {![llength $failures]} {
        puts "$stage checks passed"
        return
    }
    write_db $flow_out/3_place_failed.odb
    puts "$stage checks failed:"
    foreach failure [lrange $failures 0 49] {
        puts "  $failure"
    }
    if {[llength $failures] > 50} {
        puts "  and [expr {[llength $failures] - 50}] more"
    }
    exit 1
}
