# Power estimate at the typical corner

set project [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $sram_dir/lib/${sram}_typ_1p20V_25C.lib
}
if {[catch {read_db $::env(DB)} message]} {
    puts "power_estimate: FAIL, cannot read $::env(DB): $message"
    exit 1
}
set block [ord::get_db_block]
foreach port {clk pclk} {
    if {[llength [[[$block findBTerm $port] getNet] getITerms]] > 16} {
        puts "power_estimate: FAIL, no clock tree yet, $port drives its registers directly"
        exit 1
    }
}
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "power_estimate: parasitics from $::env(SPEF)"
} else {
    estimate_parasitics -placement
    puts "power_estimate: parasitics estimated from placement"
}

# Read the workload's activity
# Only the ports and the outputs of flip-flops and macros are taken, by
# name, and the timer carries the activity through the logic. Gate names
# differ between netlists, so their own entries would land on other gates.
set activity_file [open $::env(ACTIVITY)]
namespace eval ::so {}
set entries 0
foreach line [split [read $activity_file] "\n"] {
    if {[string match {set "::so::activity(*} $line]} {
        eval $line
        incr entries
    }
}
close $activity_file
if {$entries == 0} {
    puts "power_estimate: FAIL, no activity in $::env(ACTIVITY)"
    exit 1
}
set ports 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_input_port_activity $port {*}$::so::activity($name)
        incr ports
    }
}
set outputs 0
set missing 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set name [string map {\\ {}} "[$inst getName].[[$iterm getMTerm] getName]"]
        if {[info exists ::so::activity($name)]} {
            sta::set_power_pin_activity [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] \
                {*}$::so::activity($name)
            incr outputs
        } else {
            incr missing
        }
    }
}
puts "power_estimate: activity of $ports ports and $outputs register and macro outputs, $missing outputs without one"

# Report by group
utl::teeStringBegin
report_power -digits 4
set report [utl::teeStringEnd]
set groups {}
foreach line [split $report "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
        dict set groups $group [expr {$total * 1e3}]
    }
}
foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $groups $group]} {
        puts "power_estimate: FAIL, no $group row in the power report"
        exit 1
    }
    puts [format "power_estimate: %-13s %7.2f mW" $group [dict get $groups $group]]
}
