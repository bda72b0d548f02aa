# Clock driver sizes for power

# Drivers of the register trees
# A driver is a leaf when its net reaches a register clock pin. The macro
# branches are hung on the tree later and sized there.
proc clock_drivers {} {
    set drivers {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set leaf 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    set driver $inst
                }
            } elseif {[[$inst getMaster] isSequential]} {
                set leaf 1
            }
        }
        if {$driver ne ""} {
            lappend drivers [list $driver $net $leaf]
        }
    }
    return $drivers
}

# Worst rising slew at the loads of a net at one corner
proc load_slew {net corner} {
    set scene [list [sta::find_scene $corner]]
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [sta::Vertex_slew_scenes_string [lindex [$pin vertices] 0] rise $scene max 0 4]
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

# Start every driver at the smallest size, then grow the slow ones
# A leaf is held to the clock-pin slew at the typical corner, where the
# power is judged. The drivers above the leaves keep the sizes that the tree
# was balanced with, unless CLOCK_INNER_SLEW holds them to a slew at their
# loads at the slow corner. A smaller driver upstream slows the edges below
# it, so the check repeats until no driver grows.
set sizes $setting(CLOCK_SIZES)
set drivers {}
foreach entry [clock_drivers] {
    if {[lindex $entry 2] || [info exists setting(CLOCK_INNER_SLEW)]} {
        lappend drivers $entry
    }
}
foreach entry $drivers {
    [lindex $entry 0] swapMaster [$db findMaster [lindex $sizes 0]]
}
for {set round 1} {$round <= 2 * [llength $sizes]} {incr round} {
    estimate_parasitics -placement
    set grown 0
    foreach entry $drivers {
        lassign $entry inst net leaf
        if {$leaf} {
            set slew [load_slew $net typ]
            set limit $setting(CLOCK_LEAF_SLEW)
        } else {
            set slew [load_slew $net slow]
            set limit $setting(CLOCK_INNER_SLEW)
        }
        set size [lsearch $sizes [[$inst getMaster] getName]]
        if {$slew > $limit && $size < [llength $sizes] - 1} {
            $inst swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
            incr grown
        }
    }
    puts "cts: sizing round $round, $grown clock drivers grown"
    if {$grown == 0} {
        break
    }
}
if {$grown > 0} {
    error "clock drivers still grow after [expr {2 * [llength $sizes]}] rounds"
}

# Report the sizes
set count {}
foreach entry $drivers {
    dict incr count "[expr {[lindex $entry 2] ? {leaf} : {inner}}] [[[lindex $entry 0] getMaster] getName]"
}
set report [open $flow_out/reports/4_cts_clock_sizes.txt w]
foreach key [lsort [dict keys $count]] {
    puts $report [format "%-24s %5d" $key [dict get $count $key]]
}
close $report
puts [exec cat $flow_out/reports/4_cts_clock_sizes.txt]
