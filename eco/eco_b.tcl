# Lacewing-MCTX B stepping ECO

source $::env(PROJECT_ROOT)/eco/eco_common.tcl

read_db $a_out/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file delete {*}[glob -nocomplain $flow_out/reports/5_eco_*]
read_b_constraints
set_route_layers
read_corner_spef $a_out/final.spef
puts "eco: A database $a_out/final.odb"
report_b_stage 5_eco_a

# Freeze the clock tree and the ports
# A dont_touch cell can't have a pin moved to a new net, so flops, clock
# gates and macros are not marked. A flop or gate would then refuse every
# hold buffer at its inputs. They keep their masters through dont_use,
# keep their places through the lock below, and are checked before routing.
set clock_cells 0
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    $net setDoNotTouch 1
    incr clock_nets
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch]} {
            continue
        }
        set on_clock 1
        foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {[[$other getMTerm] getSigType] eq "SIGNAL"
                && ($other_net eq "NULL" || [$other_net getSigType] ne "CLOCK")} {
                set on_clock 0
            }
        }
        if {$on_clock} {
            $inst setDoNotTouch 1
            incr clock_cells
        }
    }
}
set port_nets 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        incr port_nets
    }
}

# Bar every sequential master of the library, not only those in use, so
# that a flop can't be sized to a twin that A doesn't hold.
set sequential_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isSequential] && ![$master isBlock]} {
            lappend sequential_masters [$master getName]
        }
    }
}
set_dont_use [lsort -unique $sequential_masters]
puts "eco: [llength [lsort -unique $sequential_masters]] sequential masters barred from the repair"
puts "eco: $clock_nets clock nets, $clock_cells tree cells and $port_nets port nets kept"

# Note the frozen cells
# Flops, clock gates, tree cells and macros must come out of the repair
# with their masters, places and clock pins as they are.
proc frozen_cells {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set clock_pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                lappend clock_pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        if {[llength $clock_pins] || [$master isSequential] || [$master isBlock]} {
            dict set states [$inst getName] [list {*}[cell_state $inst] $clock_pins]
        }
    }
    return $states
}

# Resized cells and whether each new size fits where the cell stands
# A resized cell is checked against its row, the unchanged cells and the
# macros with their halos. Cells that fit are claimed in turn, so that two
# resized neighbours don't both count on the same free sites.
proc resized_in_place {before} {
    set block [ord::get_db_block]
    set taken {}
    set obstacles {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            continue
        }
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            set halo [$inst getHalo]
            set margin [expr {$halo eq "NULL" ? 0 : max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
            lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        } elseif {[dict get $before $name] eq [cell_state $inst]} {
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set fits_in_place {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] eq [cell_state $inst]} {
            continue
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
        set fits 0
        if {[dict exists $rows $y_min]} {
            foreach span [dict get $rows $y_min] {
                if {$x_min >= [lindex $span 0] && $x_max <= [lindex $span 1]} {
                    set fits 1
                }
            }
        }
        if {$fits && [dict exists $taken $y_min]} {
            foreach span [dict get $taken $y_min] {
                if {$x_min < [lindex $span 1] && [lindex $span 0] < $x_max} {
                    set fits 0
                    break
                }
            }
        }
        foreach obstacle $obstacles {
            lassign $obstacle o_x_min o_y_min o_x_max o_y_max
            if {$x_min < $o_x_max && $o_x_min < $x_max && $y_min < $o_y_max && $o_y_min < $y_max} {
                set fits 0
            }
        }
        if {$fits} {
            dict lappend taken $y_min [list $x_min $x_max]
        }
        dict set fits_in_place $name $fits
    }
    return $fits_in_place
}

remove_fillers
set before [cell_states]
set frozen_before [frozen_cells]
set base_count 0
dict for {name state} $before {
    if {![physical_master [lindex $state 0]]} {
        incr base_count
    }
}
global_route -start_incremental

# Buffer every net over the target on the extraction
# Every net still carries its extracted wire here. Each net over the target
# gets a stronger driver or a buffer beside it ahead of repair_design, which
# would put repeaters along the route instead, some of them over a macro,
# from where the legalizer carried them up to 70 um away onto a longer wire.
source $project/flow/slew_repair.tcl
set slew_limit 0.8
set slew_target [expr {$slew_limit * (1.0 - $setting(ECO_SLEW_MARGIN) / 100.0)}]
set over_target {}
foreach corner {slow fast} {
    dict for {net slew} [extracted_slew_nets $slew_target $slew_limit $corner] {
        dict set over_target [$net getName] $slew
    }
}
foreach corner {slow fast} {
    set count [mend_extracted_slew $slew_target $slew_limit $corner]
    puts [format "eco: %d nets mended over %.3f ns at the %s corner" $count $slew_target $corner]
}

# Repair slew, load and fanout on repair_design's own wire estimate
# New nets have no wires until they are routed, so the margin covers them.
repair_design -slew_margin $setting(ECO_SLEW_MARGIN) -cap_margin $setting(ECO_CAP_MARGIN)

# Take back each resize that does not fit where the cell stands
# The legalizer would move such a cell, and the frozen placement allows no
# move of a cell of A. A cell taken back claims its old sites again, which a
# resized neighbour may have counted on, so the check repeats until nothing
# changes.
proc take_back_resizes {before} {
    set names {}
    while 1 {
        set count 0
        dict for {name fits} [resized_in_place $before] {
            if {!$fits} {
                set master [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
                [[ord::get_db_block] findInst $name] swapMaster $master
                lappend names $name
                incr count
            }
        }
        if {$count == 0} {
            break
        }
    }
    puts "eco: [llength $names] resizes taken back, since the larger cell does not fit in place"
    return $names
}

# Buffer beside a driver every load of its output net
proc buffer_loads {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set driver $iterm
        }
    }
    set net [$driver getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    set cell [expr {[llength $loads] > 6 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    lassign [$driver getAvgXY] -> x y
    set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name slew_buf -net_name slew_net]
    puts "eco: [get_full_name $buffer] ($cell) takes [llength $loads] loads of [$net getName]"
}

# Buffer the nets over the target whose driver was taken back
# The mend above resizes a driver where it can, and that size may not fit.
# A resize that repair_design made is taken back with nothing in its place,
# since its net read under the target on the extraction.
foreach name [take_back_resizes $before] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [dict exists $over_target [$net getName]]} {
            buffer_loads $inst
        }
    }
}

# Repair hold at both corners with the scan controls free
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $setting(ECO_HOLD_MARGIN) -setup_margin $setting(ECO_SETUP_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup only where the repairs above cost too much
# Buffer removal is skipped, because no cell of A may go. Note that a net
# whose loads went to a new buffer keeps its old extraction, so its driver
# reads slower here than it will be once routed.
set setup_worst [lindex [corner_slack slow max] 0]
puts "eco: setup worst slack $setup_worst ns after the repairs"
if {$setup_worst < $setting(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $setting(ECO_SETUP_MARGIN) -skip_last_gasp -skip_buffer_removal
    take_back_resizes $before
    puts "eco: setup worst slack [lindex [corner_slack slow max] 0] ns after the setup repair"
}

# Legalize the new and resized cells alone
# Every other cell is locked meanwhile, so that the routed neighbours, the
# flops and the clock drivers keep their places and wires.
set locked {}
set wanted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        dict set wanted $name [$inst getLocation]
    } elseif {[dict get $before $name] eq [cell_state $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Lock every resized cell that fits where it stands
dict for {name fits} [resized_in_place $before] {
    if {$fits} {
        set inst [$block findInst $name]
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

detailed_placement -max_displacement $setting(ECO_PLACE_DISPLACEMENT)
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Measure how far the legalizer took the new cells from where repair put them
set new_far 0.0
set new_far_name none
set new_far_cells {}
dict for {name location} $wanted {
    lassign $location wanted_x wanted_y
    lassign [[$block findInst $name] getLocation] x y
    set distance [expr {(abs($x - $wanted_x) + abs($y - $wanted_y)) / double($dbu)}]
    if {$distance > $setting(ECO_MAX_MOVE)} {
        lappend new_far_cells [format "%s (%s) %.2f um" $name [[[$block findInst $name] getMaster] getName] $distance]
    }
    if {$distance > $new_far} {
        set new_far $distance
        set new_far_name $name
    }
}

# Count what changed
set after [cell_states]
set added {}
set resized {}
set moved {}
set largest_move 0.0
dict for {name state} $after {
    if {![dict exists $before $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $before $name] old_master old_x old_y
    lassign $state master x y
    if {$master ne $old_master} {
        lappend resized $name
    }
    set move [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
    if {$move > 0} {
        lappend moved [format "%s (%s, %s) %.2f um" $name $master [[$block findInst $name] getPlacementStatus] $move]
        set largest_move [expr {max($largest_move, $move)}]
    }
}
set removed {}
foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
        lappend removed $name
    }
}
set changed [expr {[llength $added] + [llength $resized]}]
set allowed [expr {int($base_count * $setting(ECO_CHANGE_PERCENT) / 100.0)}]

# Check the frozen cells
set frozen_after [frozen_cells]
set frozen_changes {}
dict for {name state} $frozen_before {
    if {![dict exists $frozen_after $name] || [dict get $frozen_after $name] ne $state} {
        lappend frozen_changes $name
    }
}

# Place the spare cells
# They come after the count of the repair, which the report below adds to.
# The cell states are taken again, so that the tie nets count among the nets
# to route.
source $project/eco/spares.tcl
set after [cell_states]
set spare_ties [llength [lsearch -all -glob $spare_names *_tie*]]
set total [expr {$changed + [llength $spare_names]}]

# Report the placed repair before routing
# New cells within 20 um of a macro's pin edge are listed, since hold
# buffers there crowd the channels that the macro pins are reached through.
proc pin_edges {} {
    set edges {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set ys {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                lappend ys [lindex [$iterm getAvgXY] 2]
            }
        }
        set box [$inst getBBox]
        set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lappend edges [list [$inst getName] [$box xMin] [$box xMax] $pin_y]
    }
    return $edges
}

set edges [pin_edges]
set near {}
foreach name $added {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    foreach edge $edges {
        lassign $edge macro x_min x_max pin_y
        if {$x >= $x_min - 5 * $dbu && $x <= $x_max + 5 * $dbu && abs($y - $pin_y) <= 20 * $dbu} {
            lappend near [format "%s (%s) at %.1f %.1f beside %s" $name [[$inst getMaster] getName] \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $macro]
        }
    }
}

report_b_stage 5_eco_placed
set report [open $flow_out/reports/5_eco_changes.txt w]
puts $report "cells of A without fill $base_count, so at most $allowed may be added or resized"
puts $report "added [llength $added], resized [llength $resized], together $changed"
puts $report "hold buffers [llength [lsearch -all -glob $added hold*]]"
puts $report "spare cells [llength $spare_names] in $spare_clusters clusters, $spare_ties of them ties"
puts $report "repair and spares together $total"
puts $report "cells changed while the spares were placed $spare_moved"
puts $report "removed [llength $removed]"
puts $report [format "moved %d existing cells, largest move %.2f um" [llength $moved] $largest_move]
puts $report [format "new cells legalized up to %.2f um from their repair location (%s)" $new_far $new_far_name]
foreach line $new_far_cells {
    puts $report "  legalized $line away"
}
puts $report "frozen cells changed [llength $frozen_changes]"
puts $report "new cells beside a macro pin edge [llength $near]"
foreach line $near {
    puts $report "  $line"
}
foreach line $moved {
    puts $report "moved $line"
}
foreach name $resized {
    puts $report "resized $name [lindex [dict get $before $name] 0] to [lindex [dict get $after $name] 0]"
}
foreach name $frozen_changes {
    puts $report "frozen $name changed"
}
close $report
puts [exec cat $flow_out/reports/5_eco_changes.txt]

# Stop on a change outside the limits
if {[llength $frozen_changes] || [llength $removed] || $total > $allowed || $spare_moved
    || $largest_move > $setting(ECO_MAX_MOVE)} {
    error "eco: the repair breaks the limits of the change, see $flow_out/reports/5_eco_changes.txt"
}
if {[info exists ::env(ECO_PLACE_ONLY)] && $::env(ECO_PLACE_ONLY)} {
    write_db $flow_out/5_eco_placed.odb
    puts "eco: stopped before routing"
    exit
}

# Take the wires off every net whose pins were added, resized or moved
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
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $flow_out/reports/5_eco_congestion.rpt

# Fill and route the changed nets
filler_placement $setting(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -output_drc $flow_out/reports/5_eco_drc.rpt \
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

# Mend antenna violations on the new wires
for {set round 1} {$round <= $setting(ECO_ANTENNA_ROUNDS)} {incr round} {
    set antenna_nets [antenna_violations $flow_out/reports/5_eco_antenna_$round.rpt]
    puts "eco: round $round, $antenna_nets nets break the antenna rules"
    if {$antenna_nets == 0} {
        break
    }
    remove_fillers
    repair_antennas $setting(ANTENNA_DIODE) -iterations 1 -ratio_margin $setting(ANTENNA_RATIO_MARGIN)
    filler_placement $setting(FILL_CELLS)
    global_connect
    check_placement -verbose
    detailed_route -output_drc $flow_out/reports/5_eco_drc.rpt \
        -droute_end_iter $setting(ROUTE_END_ITERATION) -verbose 1
}
set antenna_nets [antenna_violations $flow_out/reports/5_eco_antenna.rpt]
puts "eco: $antenna_nets nets break the antenna rules"
write_db $flow_out/5_eco.odb
