# Lacewing-MCTX routed repair

source $::env(PROJECT_ROOT)/flow/backend_common.tcl

# Read the settings of this stage alone (FLOW_ECO_SETTINGS)
if {[info exists ::env(FLOW_ECO_SETTINGS)]} {
    foreach path $::env(FLOW_ECO_SETTINGS) {
        read_settings $project/$path
    }
}

read_db $flow_out/5_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_built_constraints
set_route_layers

# Net driven by an output pin
proc pin_net {name} {
    lassign [split $name /] inst pin
    return [[[[ord::get_db_block] findInst $inst] findITerm $pin] getNet]
}

# Insert a buffer for some loads of a net, placed at a point in microns
proc buffer_loads {net pins cell x y} {
    set load_pins {}
    foreach pin $pins {
        lappend load_pins [get_pins $pin]
    }
    set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $load_pins \
        -location [list $x $y] -buffer_name eco_buf -net_name eco_net]
    puts "eco: [get_full_name $buffer] ($cell) drives [llength $pins] loads of [$net getName]"
}

remove_fillers
set before [cell_states]
global_route -start_incremental

# Read the planning session's extraction for each corner
read_corner_spefs $flow_out/5_route.spef

# Set the macro clock leads as planned on the extraction
source $project/flow/sram_clocks.tcl
source $flow_out/5_2_eco_plan.tcl
puts "eco: [apply_sram_clock_plan $sram_clock_plan] cells added to the macro clocks"

# Grow a macro clock head whose branch breaks the slew limit
# The tree stage may size a head down for its lead, and on a long branch
# that broke the 0.8 ns limit (0.95 ns at u_symbol_buffer's driver in run
# D8). Only a stepping that sets SRAM_HEAD_SLEW grows the head, one size a
# round, and a delay cell at the head counts as below the smallest buffer.
# The lead then rises, which the clock report holds to the macro's window.
if {[info exists setting(SRAM_HEAD_SLEW)]} {
    source $project/flow/clock_sizes.tcl
    set sizes $setting(CLOCK_SIZES)
    foreach inst [$block getInsts] {
        if {![string match sram_clkbuf_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        set size [lsearch $sizes [[$inst getMaster] getName]]
        while {$size < [llength $sizes] - 1 && [load_slew $net slow] > $setting(SRAM_HEAD_SLEW)} {
            incr size
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
            puts "eco: [$inst getName] grown to [lindex $sizes $size]"
        }
    }
}

# Repair slew on the extracted wires
# Sign-off read 1.195 ns against 1.2 ns on a net that the tree stage's
# repair had passed on placement parasitics, so the routed block is
# repaired to the tree stage's target once more, on the extraction.
source $project/flow/slew_repair.tcl
set slew_limit $setting(SLEW_LIMIT)
set slew_target [expr {$slew_limit * (1.0 - $setting(SLEW_MARGIN) / 100.0)}]
puts "eco: [mend_extracted_slew $slew_target $slew_limit slow] nets mended over $slew_target ns"

# Buffer every port that meets logic directly
# The scan controls are freed first, because buffer_ports skips inputs
# that case analysis holds.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Mend the fanout miss of the first sign-off run
# Sign-off saw a fanout of 9 on load_slew6798 of A, so four of its loads
# move to a new buffer. Its slew miss at wire5603/A is left to the repair
# above.
foreach driver $setting(FANOUT_MEND) {
    set net [pin_net $driver]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] -> x y
            lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    set group [lrange [lsort -integer -index 0 $loads] 0 3]
    set x [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2.0 / $dbu}]
    set y [expr {([lindex $group 0 1] + [lindex $group end 1]) / 2.0 / $dbu}]
    buffer_loads $net [lmap load $group {lindex $load 2}] sg13g2_buf_4 $x $y
}

# Buffer every macro output that runs far to its load
# A macro output has a single load, where insert_buffer fails during an
# incremental global route, so each buffer is wired by hand. An output whose
# load lies more than 250 um away can carry more than the macro's 64 fF once
# routed (u_ifft_buf0 A_DOUT[41] at 64.03 fF, u_ifft_buf1 A_DOUT[51] at
# 84.05 fF), so its buffer goes 8 um from the pin on the logic side. Where
# MACRO_OUTPUT_CAP is set, an output whose extracted load exceeds it is
# buffered too.
set dout_count 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach macro_pin [$macro getITerms] {
        if {![$macro_pin isOutputSignal]} {
            continue
        }
        set net [$macro_pin getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [$macro_pin getAvgXY] -> pin_x pin_y
        set far 0
        if {[info exists setting(MACRO_OUTPUT_CAP)]} {
            set load [[[sta::find_pin "[$macro getName]/[[$macro_pin getMTerm] getName]"] net] capacitance \
                [sta::find_scene slow] max]
            if {$load > $setting(MACRO_OUTPUT_CAP) * 1e-15} {
                set far 1
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] -> x y
                if {abs($x - $pin_x) + abs($y - $pin_y) > 250 * $dbu} {
                    set far 1
                }
            }
        }
        if {!$far} {
            continue
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco_dout_buf$dout_count]
        set buffered [odb::dbNet_create $block eco_dout_net$dout_count]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $buffered
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        set sign [expr {[$macro getOrient] eq "MX" ? 1 : -1}]
        $buffer setLocation $pin_x [expr {$pin_y + $sign * 8 * $dbu}]
        $buffer setPlacementStatus PLACED
        puts "eco: eco_dout_buf$dout_count (sg13g2_buf_2) drives the load of [$net getName]"
        incr dout_count
    }
}
puts "eco: $dout_count macro outputs buffered"

# Grow the leaf drivers whose clock pins are slow on the extraction
# The tree stage sized them on placement parasitics, and a leaf net routed
# round a macro can come out longer. Only a stepping that sets
# CLOCK_LEAF_SLEW_ROUTED does this, one size a round.
if {[info exists setting(CLOCK_LEAF_SLEW_ROUTED)]} {
    source $project/flow/clock_sizes.tcl
    set sizes $setting(CLOCK_SIZES)
    set leaves {}
    foreach entry [clock_drivers] {
        if {[lindex $entry 2]} {
            lappend leaves $entry
        }
    }
    for {set round 1} {$round < [llength $sizes]} {incr round} {
        set grown 0
        foreach entry $leaves {
            lassign $entry inst net
            set size [lsearch $sizes [[$inst getMaster] getName]]
            if {$size >= 0 && $size < [llength $sizes] - 1 && [load_slew $net typ] > $setting(CLOCK_LEAF_SLEW_ROUTED)} {
                $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
                incr grown
            }
        }
        puts "eco: clock sizing round $round, $grown leaf drivers grown"
        if {$grown == 0} {
            break
        }
    }
}

# Clock chosen branches of the tree later
# Only a stepping that sets CLOCK_DELAY_CELLS does this. Each entry is the
# clock input of a tree buffer or clock gate, as instance/pin with the
# database's escapes, and after a colon the cell that goes in front of that
# input, beside it, so that every register below the input is clocked later
# by the cell's delay. The entries are split at blanks, not read as a list,
# so that the escapes stay. Their reasons are in the stepping's settings. An
# input that the database doesn't hold stops the stage.
if {[info exists setting(CLOCK_DELAY_CELLS)]} {
    foreach entry [regexp -all -inline {\S+} $setting(CLOCK_DELAY_CELLS)] {
        if {![regexp {^(.+)/([^/:]+):(\S+)$} $entry -> name pin cell]} {
            error "eco: CLOCK_DELAY_CELLS entry $entry is not instance/pin:cell"
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
            error "eco: CLOCK_DELAY_CELLS names $name/$pin, which this database doesn't hold"
        }
        set input [$inst findITerm $pin]
        lassign [$input getAvgXY] -> x y
        set delay_cell [insert_buffer -buffer_cell $cell -net [[$input getNet] getName] \
            -load_pins [list [sta::find_pin $name/$pin]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_clock_delay -net_name eco_clock_delay_net]
        puts "eco: [get_full_name $delay_cell] ($cell) in front of $name/$pin"
    }
}

# Give chosen cells another size
# Only a stepping that sets CELL_SWAPS does this. Each entry is an instance,
# with the database's escapes, the cell that it must be, and the cell that
# it becomes, joined by colons. The reasons are in the stepping's settings.
# An instance that the database doesn't hold, or holds as another cell,
# stops the stage, since a rebuilt earlier stage may give the name to
# another cell.
if {[info exists setting(CELL_SWAPS)]} {
    foreach entry [regexp -all -inline {\S+} $setting(CELL_SWAPS)] {
        if {![regexp {^(.+):([^:]+):([^:]+)$} $entry -> name from to]} {
            error "eco: CELL_SWAPS entry $entry is not instance:cell:cell"
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
            error "eco: CELL_SWAPS names $name as $from, which this database doesn't hold"
        }
        $inst swapMaster [[ord::get_db] findMaster $to]
        puts "eco: $name from $from to $to"
    }
}

# Repair setup on the extraction
# Only a stepping that sets ECO_SETUP_MARGIN repairs setup here. Buffer
# removal is left out, since it would take routed cells away.
if {[info exists setting(ECO_SETUP_MARGIN)]} {
    repair_timing -setup -setup_margin $setting(ECO_SETUP_MARGIN) -skip_last_gasp -skip_buffer_removal \
        -repair_tns 100
}

# Mend hold at each endpoint that misses it, at every corner
# repair_timing -hold puts its delay cells where they serve most endpoints,
# and in run D8 one of them, on a register output shared with a setup path,
# cost that path 0.84 ns. Each endpoint gets a delay cell of its own in
# front of its pin instead, where its own setup slack allows.
if {[info exists setting(ECO_HOLD_CELL)]} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    # Named endpoints get their delay cell whatever the extraction reads
    # Only a stepping that sets HOLD_CELL_PINS names them, each as
    # instance/pin with the database's escapes, where sign-off found hold
    # short after this stage's routing. Their reasons are in the stepping's
    # settings. A pin that the database doesn't hold stops the stage.
    if {[info exists setting(HOLD_CELL_PINS)]} {
        foreach name [regexp -all -inline {\S+} $setting(HOLD_CELL_PINS)] {
            if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]
                || [$block findInst $inst_name] eq "NULL"
                || [[$block findInst $inst_name] findITerm $pin_name] eq "NULL"} {
                error "eco: HOLD_CELL_PINS names $name, which this database doesn't hold"
            }
            set iterm [[$block findInst $inst_name] findITerm $pin_name]
            lassign [$iterm getAvgXY] -> x y
            insert_buffer -buffer_cell $setting(ECO_HOLD_CELL) -net [[$iterm getNet] getName] \
                -load_pins [list [sta::find_pin $name]] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_hold -net_name eco_hold_net
            puts "eco: $setting(ECO_HOLD_CELL) in front of $name"
        }
    }
    for {set round 1} {$round <= 4} {incr round} {
        set endpoints {}
        foreach corner $flow_corners {
            foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $setting(HOLD_MARGIN) \
                    -group_path_count 5000 -endpoint_path_count 1] {
                set pin [get_property $path endpoint]
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock]} {
                    continue
                }
                dict set endpoints [get_full_name $pin] $pin
            }
        }
        set mended 0
        dict for {name pin} $endpoints {
            if {[get_property $pin slack_max] < $setting(ECO_SETUP_MARGIN)} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            lassign [$iterm getAvgXY] -> x y
            insert_buffer -buffer_cell $setting(ECO_HOLD_CELL) -net [[$iterm getNet] getName] -load_pins [list $pin] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_hold -net_name eco_hold_net
            incr mended
        }
        puts "eco: hold round $round, [dict size $endpoints] endpoints under the margin, $mended delay cells added"
        if {$mended == 0} {
            break
        }
    }
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Legalize the new and resized cells alone
# Every other cell is locked meanwhile, so that the routed neighbours and
# the clock drivers keep their places and wires.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Diodes beside the macros' edges for the pins that this stage's edits left
# without one (flow/macro_diodes.tcl)
if {[info exists setting(MACRO_PIN_DIODES)]} {
    source $project/flow/macro_diodes.tcl
    report_macro_diodes eco [add_macro_diodes eco_macro_diode $setting(MACRO_DIODE_REACH)]
}

# Take the wires off every net whose pins were added, resized or moved
# The nets that the extraction found split are routed again too.
set after [cell_states]
set touched {}
set split_file [open $flow_out/5_2_eco_split_nets.txt]
foreach name [split [string trim [read $split_file]] "\n"] {
    if {$name ne ""} {
        dict set touched $name [$block findNet $name]
    }
}
close $split_file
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
puts "eco: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $flow_out/reports/5_2_eco_congestion.rpt

# Fill and route the changed nets
filler_placement $setting(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -output_drc $flow_out/reports/5_2_eco_drc.rpt \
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
for {set round 1} {$round <= 2} {incr round} {
    set antenna_nets [antenna_violations $flow_out/reports/5_2_eco_antenna_$round.rpt]
    puts "eco: round $round, $antenna_nets nets break the antenna rules"
    if {$antenna_nets == 0} {
        break
    }
    remove_fillers
    repair_antennas $setting(ANTENNA_DIODE) -iterations 1 -ratio_margin $setting(ANTENNA_RATIO_MARGIN)
    filler_placement $setting(FILL_CELLS)
    global_connect
    check_placement -verbose
    detailed_route -output_drc $flow_out/reports/5_2_eco_drc.rpt \
        -droute_end_iter $setting(ROUTE_END_ITERATION) -verbose 1
}
set antenna_nets [antenna_violations $flow_out/reports/5_2_eco_antenna.rpt]
puts "eco: $antenna_nets nets break the antenna rules"
write_db $flow_out/5_2_eco.odb
