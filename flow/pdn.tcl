# Power grid

# Connect every supply pin, the memories' included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails under TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $setting(STRAP_WIDTH) -pitch $setting(STRAP_PITCH) \
    -offset [expr {$setting(STRAP_PITCH) / 4}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Metal5 across each memory, over its Metal4 supply pins
# A pitch of 12 um puts VDD over both the periphery pins (VDD!) and the
# array pins (VDDARRAY!) of the 64-row macro in either orientation.
define_pdn_grid -name sram_grid -macro -cells $srams -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $setting(SRAM_STRAP_WIDTH) -pitch $setting(SRAM_STRAP_PITCH) \
    -spacing 4.0 -offset 3.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# List the feed points where the chip's TopMetal2 straps cross ours
# The chip is assumed to strap VDD and VSS every 150 um, starting 75 um
# from the south edge, and the IR analysis feeds the block only there. Short
# TopMetal1 pieces of the macro grids are left out.
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set sources [open $flow_out/reports/power_sources.toml w]
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1" && [$wire getDY] > [$wire getDX] * 100} {
                dict set straps [expr {([$wire xMin] + [$wire xMax]) / 2}] 1
            }
        }
    }
    set points {}
    foreach x [lsort -integer [dict keys $straps]] {
        for {set y 75.0} {$y < $die_height} {set y [expr {$y + 150.0}]} {
            lappend points [format {["TopMetal1", %.2f, %.2f]} [expr {double($x) / $dbu}] $y]
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
