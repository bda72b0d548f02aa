# Scan chain stitching by placement

# Trace a clock pin back through gates and buffers to its port
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                set driver $load
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        set net [$input getNet]
    }
    error "clock of [[$iterm getInst] getName] does not reach a port"
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in bands of about ten rows, alternating direction
proc serpentine {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign [location $flop] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc first_stage {inst} {
    return [regexp {\.stage1\$} [$inst getName]]
}

# Join scan_in, the flops and scan_out of one chain
proc stitch {index flops} {
    set block [ord::get_db_block]

    # End on an ordinary flop, never on a synchronizer's first stage
    if {[first_stage [lindex $flops end]]} {
        set ordinary [expr {[llength $flops] - 2}]
        while {[first_stage [lindex $flops $ordinary]]} {
            incr ordinary -1
        }
        set flops [concat [lreplace $flops $ordinary $ordinary] [list [lindex $flops $ordinary]]]
    }

    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $flops {
        [$flop findITerm SCD] connect $net
        set output [$flop findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
            $output connect $net
        }
    }

    # Drop the tie that held scan_out low
    set port [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    return $flops
}

# Sort the flops by clock domain
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    switch [clock_root [$inst findITerm CLK]] {
        clk {lappend core_flops $inst}
        pclk {lappend apb_flops $inst}
        default {error "[$inst getName] is clocked from neither clk nor pclk"}
    }
}

# Split the core flops into equal strips from west to east
set band [expr {10 * 3.78 * $dbu}]
set by_x {}
foreach flop $core_flops {
    lappend by_x [list [lindex [location $flop] 0] $flop]
}
set by_x [lsort -integer -index 0 $by_x]
set chains $setting(SCAN_CORE_CHAINS)
set report [open $flow_out/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * [llength $by_x] / $chains}]
    set last [expr {($chain + 1) * [llength $by_x] / $chains - 1}]
    set strip {}
    foreach entry [lrange $by_x $first $last] {
        lappend strip [lindex $entry 1]
    }
    set ordered [stitch $chain [serpentine $strip $band]]
    puts $report "chain $chain clk [llength $ordered] flops, [[lindex $ordered 0] getName] to [[lindex $ordered end] getName]"
}

# The APB domain takes the last chain
set ordered [stitch $chains [serpentine $apb_flops $band]]
puts $report "chain $chains pclk [llength $ordered] flops, [[lindex $ordered 0] getName] to [[lindex $ordered end] getName]"
close $report
puts [exec cat $flow_out/reports/scan_chains.txt]
