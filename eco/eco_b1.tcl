# Lacewing-MCTX B1 stepping by metal-only change

source $::env(PROJECT_ROOT)/eco/eco_common.tcl

set b_out [file normalize $::env(B_OUT)]
read_db $b_out/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file delete {*}[glob -nocomplain $flow_out/reports/5_eco_*]
read_b_constraints
set_route_layers
puts "eco-b1: B database $b_out/final.odb"

set before [cell_states]
set touched {}
set roles {}
set used {}
set report_lines {}

# Look up database objects or stop
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco-b1: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco-b1: no net $name"
    }
    return $net
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco-b1: no pin $pin on [$inst getName]"
    }
    return $iterm
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Check the nets and pins that the patch reads
proc expect_driver {net_name inst_name pin} {
    set iterm [driver [find_net $net_name]]
    if {$iterm eq "NULL" || [[$iterm getInst] getName] ne $inst_name || [[$iterm getMTerm] getName] ne $pin} {
        error "eco-b1: net $net_name is not driven by $inst_name/$pin"
    }
}

proc expect_load {inst_name pin net_name} {
    set net [[find_iterm [find_inst $inst_name] $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
        error "eco-b1: $inst_name/$pin is not on $net_name"
    }
}

# Take the free spare of a master nearest the given cells
proc spare {role master anchors} {
    global roles used
    set xs 0
    set ys 0
    foreach name $anchors {
        lassign [centre [find_inst $name]] x y
        incr xs $x
        incr ys $y
    }
    set point [list [expr {$xs / [llength $anchors]}] [expr {$ys / [llength $anchors]}]]
    set best NULL
    set best_distance 0
    foreach inst [lsort -command compare_names [[ord::get_db_block] getInsts]] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master
            || [dict exists $used [$inst getName]]} {
            continue
        }
        set gap [distance [centre $inst] $point]
        if {$best eq "NULL" || $gap < $best_distance} {
            set best $inst
            set best_distance $gap
        }
    }
    if {$best eq "NULL"} {
        error "eco-b1: no free spare $master for $role"
    }
    dict set used [$best getName] $role
    dict set roles $role $best
}

proc compare_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

# The tie net of a level in the spare's own cluster
proc tie_net {inst level} {
    set master [expr {$level eq "high" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set best NULL
    set best_distance 0
    foreach other [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$other getName]] || [[$other getMaster] getName] ne $master} {
            continue
        }
        set gap [distance [centre $other] [centre $inst]]
        if {$best eq "NULL" || $gap < $best_distance} {
            set best $other
            set best_distance $gap
        }
    }
    if {$best eq "NULL"} {
        error "eco-b1: no spare tie cell $master"
    }
    # A tie cell that ties nothing yet gets a net named after its level
    set iterm [find_iterm $best [expr {$level eq "high" ? "L_HI" : "L_LO"}]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set name [regsub {tie(hi|lo)$} [$best getName] {\1}]
        set net [odb::dbNet_create [ord::get_db_block] $name]
        set kept [$best isDoNotTouch]
        $best setDoNotTouch 0
        $iterm connect $net
        $best setDoNotTouch $kept
        dict set ::touched $name 1
    }
    return $net
}

# Move a pin to a net, making a b1_ net on first use
proc move_pin {iterm net_name} {
    global touched
    set inst [$iterm getInst]
    if {$net_name in {high low}} {
        set net [tie_net $inst $net_name]
    } else {
        set net [[ord::get_db_block] findNet $net_name]
        if {$net eq "NULL"} {
            if {![string match b1_* $net_name]} {
                error "eco-b1: no net $net_name"
            }
            set net [odb::dbNet_create [ord::get_db_block] $net_name]
        }
    }
    set source [driver $net]
    if {[$iterm isInputSignal] && $source ne "NULL" && [loads $net] >= 8
        && ![string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
        error "eco-b1: net [$net getName] has no free load for [$inst getName]/[[$iterm getMTerm] getName]"
    }

    # Lift dont_touch for the move alone, as clock nets and spares carry it
    set old [$iterm getNet]
    set kept {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend kept $object
        }
    }
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
    foreach object $kept {
        $object setDoNotTouch 1
    }
}

# A new net named after an RTL register
proc register_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "eco-b1: net $name exists already"
    }
    odb::dbNet_create [ord::get_db_block] $name
}

proc attach {role pin net_name} {
    global roles
    move_pin [find_iterm [dict get $roles $role] $pin] $net_name
}

proc rewire {inst_name pin net_name} {
    global report_lines
    set iterm [find_iterm [find_inst $inst_name] $pin]
    lappend report_lines "rewired $inst_name/$pin from [[$iterm getNet] getName] to $net_name"
    move_pin $iterm $net_name
}

# Clock, reset and scan of a spare flip-flop
# The clock joins the nearest ungated core clock leaf that already clocks
# the burst input or the registers and has a free load, since the leaves
# are built to the fanout limit of 8 and many leaves nearby are gated.
proc ungated_core_leaf {net} {
    set iterm [driver $net]
    while {$iterm ne "NULL"} {
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return 0
        }
        set input [find_iterm $inst A]
        set upper [$input getNet]
        if {[$upper getBTerms] ne ""} {
            return [expr {[[lindex [$upper getBTerms] 0] getName] eq "clk"}]
        }
        set iterm [driver $upper]
    }
    return 0
}

proc leaf_for {inst} {
    set best NULL
    set best_distance 0
    foreach net [lsort -command compare_names [[ord::get_db_block] getNets]] {
        if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]] || [loads $net] > 7} {
            continue
        }
        set serves 0
        set gap -1
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {[string match u_burst_in.* $name] || [string match u_regs.* $name]} {
                set serves 1
            }
            set here [distance [centre [$iterm getInst]] [centre $inst]]
            if {$gap < 0 || $here < $gap} {
                set gap $here
            }
        }
        if {!$serves || ![ungated_core_leaf $net]} {
            continue
        }
        if {$best eq "NULL" || $gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq "NULL"} {
        error "eco-b1: no core clock leaf with a free load for [$inst getName]"
    }
    return $best
}

# Nets on a pin of core flip-flops, nearest first with a free load
proc pin_net_for {inst pin pattern} {
    set best NULL
    set best_distance 0
    foreach other [lsort -command compare_names [[ord::get_db_block] getInsts]] {
        if {![regexp $pattern [$other getName]]} {
            continue
        }
        set iterm [$other findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set source [driver $net]
        if {$source eq "NULL" || [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]
            || [loads $net] > 7} {
            continue
        }
        set gap [distance [centre $other] [centre $inst]]
        if {$best eq "NULL" || $gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq "NULL"} {
        error "eco-b1: no $pin net with a free load near [$inst getName]"
    }
    return $best
}

# The scan successor of a flop: the one flop whose SCD is on its output
proc scan_successor {inst} {
    set net [[find_iterm $inst Q] getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [$iterm getInst]
        }
    }
    return [expr {[llength $found] == 1 ? [lindex $found 0] : "NULL"}]
}

# The next flop of a chain, through the buffers that hold repair put on it
proc chain_next {inst} {
    set nets [list [[find_iterm $inst Q] getNet]]
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [$iterm getInst]
            } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $master]} {
                foreach other [[$iterm getInst] getITerms] {
                    if {[$other isOutputSignal]} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
    }
    return [expr {[llength $found] == 1 ? [lindex $found 0] : "NULL"}]
}

proc flop {role d q} {
    global roles report_lines stitched
    set inst [dict get $roles $role]
    attach $role D $d
    attach $role Q $q
    set leaf [leaf_for $inst]
    move_pin [find_iterm $inst CLK] [$leaf getName]
    set reset [pin_net_for $inst RESET_B {^u_(burst_in|regs|frame_seq)\.}]
    move_pin [find_iterm $inst RESET_B] [$reset getName]
    set enable [pin_net_for $inst SCE {^u_}]
    move_pin [find_iterm $inst SCE] [$enable getName]

    # Stitch into the core chain link that the flop lengthens least
    set best NULL
    set best_distance 0
    foreach other [lsort -command compare_names [[ord::get_db_block] getInsts]] {
        set name [$other getName]
        if {![string match u_* $name] || [string match u_apb.* $name] || [$other findITerm SCD] eq "NULL"} {
            continue
        }
        set out [[find_iterm $other Q] getNet]
        if {$out eq "NULL" || [loads $out] > 7} {
            continue
        }
        set next [scan_successor $other]
        if {$next eq "NULL"} {
            continue
        }
        set gap [expr {[distance [centre $other] [centre $inst]] + [distance [centre $inst] [centre $next]]
            - [distance [centre $other] [centre $next]]}]
        if {$best eq "NULL" || $gap < $best_distance} {
            set best $other
            set best_distance $gap
        }
    }
    if {$best eq "NULL"} {
        error "eco-b1: no chain position near [$inst getName]"
    }
    # Take the chain through a spare delay cell
    # The new link is the shortest hold path of the change, and a hold delay
    # cell of the flop's own cluster keeps it clear of the 60 ps uncertainty.
    set next [scan_successor $best]
    spare ${role}_scan_delay sg13g2_dlygate4sd3_1 [list [$inst getName]]
    move_pin [find_iterm $next SCD] $q
    attach ${role}_scan_delay A [[[find_iterm $best Q] getNet] getName]
    attach ${role}_scan_delay X b1_${role}_scan
    move_pin [find_iterm $inst SCD] b1_${role}_scan
    dict set stitched [$inst getName] [list [$best getName] [$next getName]]
    lappend report_lines "[$inst getName] ($role) clock [$leaf getName], reset [$reset getName],\
        scan enable [$enable getName], chain [$best getName] -> [$inst getName] -> [$next getName]"
}

# Apply the patch
set stitched {}
global_route -start_incremental
source $project/eco/b1/patch.tcl
dict for {role inst} $roles {
    lappend report_lines [format "spare %-12s %-18s %s at %s" $role [[$inst getMaster] getName] \
        [$inst getName] [lmap value [centre $inst] {expr {$value / double($dbu)}}]]
}

# Check that no cell changed master or place
set after [cell_states]
if {$before ne $after} {
    error "eco-b1: a cell was added, removed, resized or moved"
}

# Route the changed nets
# Tie nets that lost loads are routed again too, so that no stub is left.
set rerouted 0
dict for {name -} $touched {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco-b1: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $flow_out/reports/5_eco_congestion.rpt
detailed_route -output_drc $flow_out/reports/5_eco_drc.rpt \
    -droute_end_iter $setting(ROUTE_END_ITERATION) -verbose 1

# Mend antenna violations by joining a spare diode
proc antenna_nets {report} {
    utl::teeStringBegin
    check_antennas -report_file $report
    set messages [utl::teeStringEnd]
    if {![regexp {Found (\d+) net violations} $messages -> count]} {
        error "eco-b1: check_antennas gave no count"
    }
    # Note each net with the gates whose ratio is over
    set nets {}
    if {$count > 0} {
        set net ""
        set gate ""
        foreach line [split [exec cat $report] "\n"] {
            if {[regexp {^Net: (\S+)} $line -> net]} {
                set gate ""
            } elseif {[regexp {^\s+Pin:\s+(\S+)/\S+ } $line -> gate]} {
            } elseif {[string match *VIOLATED* $line] && $gate ne ""} {
                dict lappend nets $net $gate
            }
        }
    }
    if {[dict size $nets] != $count} {
        error "eco-b1: check_antennas counts $count nets and its report names [dict size $nets]"
    }
    return $nets
}

for {set round 1} {$round <= 3} {incr round} {
    set nets [antenna_nets $flow_out/reports/5_eco_antenna_$round.rpt]
    puts "eco-b1: round $round, [dict size $nets] nets break the antenna rules"
    if {![dict size $nets]} {
        break
    }
    global_route -start_incremental
    dict for {name gates} $nets {
        set net [find_net $name]
        spare diode_$name sg13g2_antennanp [lsort -unique $gates]
        move_pin [find_iterm [dict get $roles diode_$name] A] $name
        lappend report_lines "antenna: [dict get $roles diode_$name] joins $name"
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $flow_out/reports/5_eco_drc.rpt \
        -droute_end_iter $setting(ROUTE_END_ITERATION) -verbose 1
}
set nets [antenna_nets $flow_out/reports/5_eco_antenna.rpt]
puts "eco-b1: [dict size $nets] nets break the antenna rules"

# Write the chain list of B1
set chains_in [open $::env(A_OUT)/reports/scan_chains.txt]
set chain_text [read $chains_in]
close $chains_in
dict for {name pair} $stitched {
    lassign $pair previous next
    set found 0
    set lines {}
    foreach line [split [string trimright $chain_text "\n"] "\n"] {
        lappend lines $line
    }
    # Walk each chain from its head by the scan successors
    set new_lines {}
    foreach line $lines {
        if {![regexp {^chain (\d+) (\S+) (\d+) flops, (\S+) to (\S+)$} $line -> index clock count head tail]} {
            error "eco-b1: unread chain line: $line"
        }
        set inst [find_inst $head]
        set member 0
        for {set step 0} {$step < $count + 1 && $inst ne "NULL"} {incr step} {
            if {[$inst getName] eq $name} {
                set member 1
                break
            }
            set inst [chain_next $inst]
        }
        if {$member} {
            set line "chain $index $clock [expr {$count + 1}] flops, $head to $tail"
            incr found
        }
        lappend new_lines $line
    }
    if {$found != 1} {
        error "eco-b1: $name sits in $found chains"
    }
    set chain_text "[join $new_lines \n]\n"
}
set chains_out [open $flow_out/reports/scan_chains.txt w]
puts -nonewline $chains_out $chain_text
close $chains_out

# Report the change
set report [open $flow_out/reports/5_eco_changes.txt w]
foreach line $report_lines {
    puts $report $line
}
puts $report "spares used [dict size $roles]"
puts $report "nets routed again $rerouted"
puts $report "antenna nets left [dict size $nets]"
close $report
puts [exec cat $flow_out/reports/5_eco_changes.txt]

if {[dict size $nets]} {
    error "eco-b1: [dict size $nets] nets still break the antenna rules"
}
write_db $flow_out/5_eco.odb
