# Slew repair on extracted wires

# Nets with a pin over a slew target at one corner
# The target stands in for the design's limit while the violators are read,
# and the limit is set back afterwards.
proc extracted_slew_nets {target limit corner} {
    set_max_transition $target [current_design]
    utl::redirectStringBegin
    report_check_types -max_slew -violators -verbose -scenes $corner
    set text [utl::redirectStringEnd]
    set_max_transition $limit [current_design]
    set nets {}
    foreach {-> name slew} [regexp -all -inline -line {^Pin (\S+) .*\n.*\nslew\s+([0-9.]+)} $text] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set worst $slew
        if {[dict exists $nets $net]} {
            set worst [expr {max($worst, [dict get $nets $net])}]
        }
        dict set nets $net $worst
    }
    return $nets
}

# Stronger master of the same function, or none
# A _1 or _2 cell goes to _4 and a _4 or _8 cell to twice its size.
proc stronger_master {master} {
    if {[$master isSequential] || ![regexp {^(.*)_(\d+)$} [$master getName] -> base size]} {
        return ""
    }
    foreach candidate {4 8 16} {
        if {$candidate > $size && $candidate >= 2 * $size || ($size < 4 && $candidate == 4)} {
            set stronger [[ord::get_db] findMaster ${base}_$candidate]
            if {$stronger ne "NULL"} {
                return $stronger
            }
        }
    }
    return ""
}

# Mend every net over the target on the extraction
# repair_design can't be used here, because it times the nets it creates
# with no wire at all and so chooses buffers far too weak for the routed
# wires (a sg13g2_buf_1 on 131 fF cost 0.67 ns on a setup path at sign-off).
# The driver of each net over the target is resized to a stronger master of
# the same function where one exists, and otherwise a buffer beside it takes
# every load. Clock, port and macro nets are left to their own steps.
proc mend_extracted_slew {target limit corner} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    dict for {net slew} [extracted_slew_nets $target $limit $corner] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
            continue
        }
        set driver {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] || ![llength $loads]} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set stronger [stronger_master $master]
        if {$stronger ne "" && ![$inst isDoNotTouch]} {
            $inst swapMaster $stronger
            puts [format "slew: %s resized from %s to %s for %s, %.3f ns on the extraction" \
                [$inst getName] [$master getName] [$stronger getName] [$net getName] $slew]
            incr count
            continue
        }
        set cell [expr {[llength $loads] > 6 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
        lassign [$driver getAvgXY] -> x y
        set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $loads \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name slew_buf -net_name slew_net]
        puts [format "slew: %s (%s) takes %d loads of %s, %.3f ns on the extraction" \
            [get_full_name $buffer] $cell [llength $loads] [$net getName] $slew]
        incr count
    }
    return $count
}
