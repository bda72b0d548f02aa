# Lacewing-MCTX diodes at the macros' edges
#
# The flow's antenna check sees neither the metal nor the gates inside an
# SRAM, and an SRAM's own wire behind an input pin takes up to 41% of the
# technology's ratio limit. In the merged layout a driver or a diode
# protects a gate only from the metal layer that joins them upward, so a
# gate whose wire reaches its driver only through a higher layer has no
# protection on the layers below. A stepping that sets MACRO_PIN_DIODES
# therefore puts a diode beside each input pin of each macro and beside each
# input pin that a macro output drives: the global-route stage before its
# nets are routed, and the routed ECO stage again for the pins that its own
# edits leave without one.
#
# The legalizer keeps every cell out of a placement blockage whatever its
# density cap, so the strips along the macros' pin edges (PIN_STRIP) hold no
# cell after placement, and with the strips in place a diode could only go
# beyond them, 20 um or more from its pin. The global-route stage takes the
# strips off before it places the diodes. They guide global placement only,
# and the floorplan check holds the routed database to their density cap by
# the cells that stand there.

# Take off the density caps along the macros' pin edges
proc lift_pin_strips {} {
    set block [ord::get_db_block]
    set lifted 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
            odb::dbBlockage_destroy $blockage
            incr lifted
        }
    }
    return $lifted
}

# Nearest point of a pin's own net at which a diode stands, in microns
proc diode_distance {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set nearest ""
    foreach other [[$iterm getNet] getITerms] {
        if {[[[$other getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            continue
        }
        set box [[$other getInst] getBBox]
        set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x)
            + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double($dbu)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

# Every macro input pin and every input pin that a macro output drives
# Each entry is the pin, its kind, and the point at which a diode for it
# starts before legalization: for a macro input, below or above the pin
# outside the macro's halo on its pin edge, and for a load, on the load.
proc macro_edge_pins {halo} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::setting(ANTENNA_DIODE)]
    set width [$master getWidth]
    set height [$master getHeight]
    set pins {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set box [$macro getBBox]
        set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach macro_pin [$macro getITerms] {
            set net [$macro_pin getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$macro_pin isInputSignal]} {
                lassign [$macro_pin getAvgXY] -> x y
                if {$y < $middle_y} {
                    set y [expr {[$box yMin] - $halo - $height}]
                } else {
                    set y [expr {[$box yMax] + $halo}]
                }
                lappend pins [list $macro_pin macro_input [expr {$x - $width / 2}] $y]
            } elseif {[$macro_pin isOutputSignal]} {
                foreach iterm [$net getITerms] {
                    set load [[$iterm getInst] getMaster]
                    if {![$iterm isInputSignal] || [$load isBlock] || [$load getType] eq "CORE_ANTENNACELL"} {
                        continue
                    }
                    lassign [$iterm getAvgXY] -> x y
                    lappend pins [list $iterm macro_load [expr {$x - $width / 2}] [expr {$y - $height / 2}]]
                }
            }
        }
    }
    return $pins
}

# Put a diode beside each such pin that has none within reach (microns)
# The diodes are legalized alone, with every other cell locked, so that the
# rest of the placement stays as it was. Returns the diodes added, each with
# its pin and kind.
proc add_macro_diodes {prefix reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::setting(ANTENNA_DIODE)]
    set targets {}
    foreach entry [macro_edge_pins [expr {round($::setting(MACRO_HALO) * $dbu)}]] {
        set distance [diode_distance [lindex $entry 0]]
        if {$distance eq "" || $distance > $reach} {
            lappend targets $entry
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set diodes {}
    foreach target $targets {
        lassign $target iterm kind x y
        set diode [odb::dbInst_create $block $master $prefix[llength $diodes]]
        [$diode findITerm A] connect [$iterm getNet]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        lappend diodes [list $diode $iterm $kind]
    }
    if {[llength $diodes]} {
        detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return $diodes
}

# Print how many diodes of each kind went in and the farthest from its pin
proc report_macro_diodes {stage diodes} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach {kind label} {macro_input "macro inputs" macro_load "gates that macro outputs drive"} {
        set farthest 0
        set far_name ""
        set count 0
        foreach entry $diodes {
            lassign $entry diode iterm entry_kind
            if {$entry_kind ne $kind} {
                continue
            }
            incr count
            lassign [$iterm getAvgXY] -> pin_x pin_y
            set box [$diode getBBox]
            set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x)
                + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double($dbu)}]
            if {$distance > $farthest} {
                set farthest $distance
                set far_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {$count} {
            puts [format "%s: %d diodes beside %s, the farthest %.1f um from its pin, %s" \
                $stage $count $label $farthest $far_name]
        } else {
            puts "$stage: no diode added beside $label"
        }
    }
}
