# Lacewing-MCTX B stepping spare cells

set spare_start [cell_states]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set reach [expr {round($setting(SPARE_REACH) * $dbu)}]

# Collect the keep-outs
# The rows are already cut under each macro and its halo. Of the floorplan's
# blockages, those with a density cap are the pin-edge strips and the soft
# ones the channels between macros of a row.
set keep_outs {}
set halo [expr {round($setting(MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list "keep-out of [$inst getName]" [expr {[$box xMin] - $halo}] \
            [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft]} {
        set kind "channel"
    } elseif {[$blockage getMaxDensity] > 0} {
        set kind "pin-edge strip"
    } else {
        set kind "blockage"
    }
    lappend keep_outs [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Spans of a row left free by the taken ones, on the site grid
proc free_spans {start end taken origin site_width} {
    set spans {}
    set x $start
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span taken_start taken_end
        if {$taken_end <= $x || $taken_start >= $end} {
            continue
        }
        if {$taken_start > $x} {
            lappend spans [list $x $taken_start]
        }
        set x [expr {max($x, $taken_end)}]
    }
    if {$x < $end} {
        lappend spans [list $x $end]
    }
    set snapped {}
    foreach span $spans {
        lassign $span span_start span_end
        set span_start [expr {$origin + (($span_start - $origin + $site_width - 1) / $site_width) * $site_width}]
        set span_end [expr {$origin + (($span_end - $origin) / $site_width) * $site_width}]
        if {$span_end > $span_start} {
            lappend snapped [list $span_start $span_end]
        }
    }
    return $snapped
}

# Find the free sites of every row
set occupied {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
}
set free {}
set row_orient {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set taken {}
    if {[dict exists $occupied $y]} {
        set taken [dict get $occupied $y]
    }
    foreach keep_out $keep_outs {
        lassign $keep_out -> x_min y_min x_max y_max
        if {$y < $y_max && $y_min < $y + $row_height} {
            lappend taken [list $x_min $x_max]
        }
    }
    set spans [free_spans [$box xMin] [$box xMax] $taken [lindex [$row getOrigin] 0] $site_width]
    dict lappend free $y {*}$spans
    dict set row_orient $y [$row getOrient]
}

# Take a cell's sites out of a row's free spans
proc take_sites {spans x width} {
    set kept {}
    foreach span $spans {
        lassign $span span_start span_end
        if {$x >= $span_start && $x + $width <= $span_end} {
            if {$x > $span_start} {
                lappend kept [list $span_start $x]
            }
            if {$x + $width < $span_end} {
                lappend kept [list [expr {$x + $width}] $span_end]
            }
        } else {
            lappend kept $span
        }
    }
    return $kept
}

# Place a cluster around a centre, widest cell first, each on the free sites
# nearest the centre within the reach. Returns the cells' places and the
# cluster's radius, or nothing when a cell finds no room. The free spans
# given are those near the centre.
proc fit_cluster {cells free center_x center_y reach row_height site_width} {
    set places {}
    set radius 0
    foreach cell $cells {
        lassign $cell name width
        set best {}
        set best_cost {}
        dict for {y spans} $free {
            set dy [expr {abs($y + $row_height / 2 - $center_y)}]
            if {$dy > $reach} {
                continue
            }
            foreach span $spans {
                lassign $span span_start span_end
                set low [expr {max($span_start, $center_x - $reach - $width / 2)}]
                set high [expr {min($span_end, $center_x + $reach + $width / 2) - $width}]
                if {$high < $low} {
                    continue
                }
                set x [expr {min(max($center_x - $width / 2, $low), $high)}]
                set x [expr {$span_start + (($x - $span_start) / $site_width) * $site_width}]
                if {$x < $low} {
                    incr x $site_width
                }
                if {$x > $high} {
                    continue
                }
                set cost [expr {abs($x + $width / 2 - $center_x) + $dy}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best [list $x $y]
                    set best_cost $cost
                }
            }
        }
        if {$best eq ""} {
            return {}
        }
        lassign $best x y
        dict set free $y [take_sites [dict get $free $y] $x $width]
        lappend places [list $name $x $y $width]
        set radius [expr {max($radius, $best_cost)}]
    }
    return [list $places $radius]
}

# Name the cells of one cluster
# A kind that appears more than once gets an index.
set db [ord::get_db]
set diode $setting(ANTENNA_DIODE)
set low_ties 1
if {[info exists setting(SPARE_LOW_TIES)]} {
    set low_ties $setting(SPARE_LOW_TIES)
}
set mix [concat $setting(SPARE_CELLS) [lrepeat $low_ties sg13g2_tielo] sg13g2_tiehi]
set kind_count {}
foreach master $mix {
    dict incr kind_count $master
}

proc cluster_cells {cluster mix kind_count} {
    set cells {}
    set index {}
    foreach master $mix {
        set name [format "spare_c%02d_%s" $cluster [string map {sg13g2_ ""} $master]]
        if {[dict get $kind_count $master] > 1} {
            dict incr index $master
            append name _[expr {[dict get $index $master] - 1}]
        }
        set width [[[ord::get_db] findMaster $master] getWidth]
        lappend cells [list $name $width $master]
    }
    return [lsort -integer -decreasing -index 1 $cells]
}

# Lay the grid over the core, its columns centred
set core [$block getCoreArea]
set pitch_x [expr {round($setting(SPARE_PITCH_X) * $dbu)}]
set pitch_y [expr {round($setting(SPARE_PITCH_Y) * $dbu)}]
set grid_x {}
set columns [expr {max(1, round(double([$core dx]) / $pitch_x))}]
for {set column 0} {$column < $columns} {incr column} {
    lappend grid_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch_x) / 2 + $column * $pitch_x}]
}
set grid_y {}
for {set y [expr {round($setting(SPARE_FIRST_LINE) * $dbu)}]} {$y < [$core yMax]} {incr y $pitch_y} {
    lappend grid_y $y
}

# Place a cluster at every grid point that has room
# Each point tries its own place and eight places half the reach away, and
# keeps the one that packs the cluster tightest.
set clusters {}
set skipped {}
set cluster 0
foreach point_y $grid_y {
    foreach point_x $grid_x {
        set point [format "%.1f %.1f" [expr {double($point_x) / $dbu}] [expr {double($point_y) / $dbu}]]
        set inside {}
        foreach keep_out $keep_outs {
            lassign $keep_out kind x_min y_min x_max y_max
            if {$point_x >= $x_min && $point_x < $x_max && $point_y >= $y_min && $point_y < $y_max} {
                set inside $kind
                break
            }
        }
        if {$inside ne ""} {
            lappend skipped "$point in $inside"
            continue
        }
        set near {}
        dict for {y spans} $free {
            if {abs($y + $row_height / 2 - $point_y) > 2 * $reach} {
                continue
            }
            foreach span $spans {
                if {[lindex $span 1] > $point_x - 2 * $reach && [lindex $span 0] < $point_x + 2 * $reach} {
                    dict lappend near $y $span
                }
            }
        }
        set cells [cluster_cells $cluster $mix $kind_count]
        set best {}
        foreach offset_y {0 -1 1} {
            foreach offset_x {0 -1 1} {
                set center_x [expr {$point_x + $offset_x * $reach / 2}]
                set center_y [expr {$point_y + $offset_y * $reach / 2}]
                set fit [fit_cluster $cells $near $center_x $center_y $reach $row_height $site_width]
                if {$fit ne "" && ($best eq "" || [lindex $fit 1] < [lindex $best 1])} {
                    set best $fit
                }
            }
        }
        if {$best eq ""} {
            lappend skipped "$point without room for the cluster within $setting(SPARE_REACH) um"
            continue
        }
        lassign $best places radius
        foreach place $places {
            lassign $place name x y width
            dict set free $y [take_sites [dict get $free $y] $x $width]
        }
        lappend clusters [list $cluster $point $places $radius $cells]
        incr cluster
    }
}

# Create the cells in their places and tie their inputs
set spare_names {}
set spare_places {}
set tie_most 0
foreach entry $clusters {
    lassign $entry cluster point places radius cells
    set masters {}
    foreach cell $cells {
        dict set masters [lindex $cell 0] [lindex $cell 2]
    }
    set low_tie {}
    set inputs {}
    foreach place $places {
        lassign $place name x y
        set master [dict get $masters $name]
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        set box [$inst getBBox]
        $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
        $inst setPlacementStatus PLACED
        lappend spare_names $name
        dict set spare_places $name [list $x $y]
        if {$master eq "sg13g2_tielo"} {
            lappend low_tie $name
        } elseif {$master ne $diode && $master ne "sg13g2_tiehi"} {
            set index 0
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                    lappend inputs [list $iterm [expr {min($index, $low_ties - 1)}]]
                    incr index
                }
            }
        }
    }

    # Tie every input low
    # Sign-off's fanout check passes a tie net of 28 loads, so one low tie
    # serves the cluster. The high tie is left open for the fix. With
    # SPARE_LOW_TIES, the n-th input of each cell goes to the n-th low tie,
    # so that no tie net reaches two pins of one cell. The router can join
    # two subnets through two such pins, which the extraction leaves apart.
    set low_tie [lsort $low_tie]
    for {set index 0} {$index < $low_ties} {incr index} {
        set name [format "spare_c%02d_lo" $cluster]
        if {$index > 0} {
            set name [format "spare_c%02d_%d_lo" $cluster $index]
        }
        set net [odb::dbNet_create $block $name]
        [[$block findInst [lindex $low_tie $index]] findITerm L_LO] connect $net
        set loads 0
        foreach entry $inputs {
            if {[lindex $entry 1] == $index} {
                [lindex $entry 0] connect $net
                incr loads
            }
        }
        set tie_most [expr {max($tie_most, $loads)}]
    }
}
global_connect

# Keep the spare gates out of later repairs
# The flops stay free, because a dont_touch flop stops the tree builder.
foreach name $spare_names {
    set inst [$block findInst $name]
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}

# Legalize the spares alone
set locked {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $setting(SPARE_REACH)
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Check that the legalizer kept the spares where they were put and moved
# no other cell
set spare_shift 0.0
dict for {name place} $spare_places {
    lassign $place x y
    set box [[$block findInst $name] getBBox]
    set shift [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($dbu)}]
    set spare_shift [expr {max($spare_shift, $shift)}]
}
set spare_moved 0
dict for {name state} $spare_start {
    if {[cell_state [$block findInst $name]] ne $state} {
        incr spare_moved
    }
}

# Report the clusters
set spare_clusters [llength $clusters]
set spare_radius 0.0
set report [open $flow_out/reports/5_eco_spares.txt w]
puts $report "grid [llength $grid_x] x [llength $grid_y] points at $setting(SPARE_PITCH_X) by $setting(SPARE_PITCH_Y) um, $spare_clusters clusters"
puts $report "cells per cluster [llength $mix], most loads on a tie $tie_most"
foreach entry $clusters {
    lassign $entry cluster point places radius
    set spare_radius [expr {max($spare_radius, $radius / double($dbu))}]
    puts $report [format "cluster c%02d at %s, cells within %.1f um of its centre" $cluster $point \
        [expr {$radius / double($dbu)}]]
}
foreach line $skipped {
    puts $report "skipped $line"
}
close $report
puts "eco: [llength $spare_names] spare cells in $spare_clusters clusters, [llength $skipped] grid points skipped"
puts [format "eco: spare cells within %.1f um of their cluster centre, legalizer shift %.2f um, %d other cells changed" \
    $spare_radius $spare_shift $spare_moved]
