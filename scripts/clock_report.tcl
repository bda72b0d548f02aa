# Clock tree report

set db_file $::env(DB)
set corner $::env(CORNER)
set project [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# Read one corner only
# With both corners in one session the arrivals of the two would mix.
switch $corner {
    slow {
        read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        foreach sram $srams {
            read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
        }
    }
    fast {
        read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        foreach sram $srams {
            read_liberty $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
        }
    }
    default {
        puts "clock_report: FAIL, unknown corner $corner"
        exit 1
    }
}
if {[catch {read_db $db_file} message]} {
    puts "clock_report: FAIL, cannot read $db_file: $message"
    exit 1
}
set block [ord::get_db_block]
puts "clock_report: read $db_file at the $corner corner"

# Stop where a clock port still drives its registers directly
foreach port {clk pclk} {
    set loads [llength [[[$block findBTerm $port] getNet] getITerms]]
    if {$loads > 16} {
        puts "clock_report: FAIL, no clock tree yet, $port drives $loads pins directly"
        exit 1
    }
}

read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Use given parasitics, else extract a routed database, else estimate
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "clock_report: parasitics from $::env(SPEF)"
} elseif {$routed} {
    set spef [file rootname $db_file].$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    puts "clock_report: parasitics extracted to $spef"
} else {
    estimate_parasitics -placement
    puts "clock_report: note, parasitics estimated from placement"
}

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc summary {values} {
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [list [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]]
}

# Collect the register clock pins by instance
# The timer counts the SRAMs as registers, so they are left out here.
array set clock_pin {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $srams} {
        set clock_pin([string range $name 0 [string last / $name]-1]) $pin
    }
}
proc registers {cells} {
    global clock_pin
    set found {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {[info exists clock_pin($name)]} {
            lappend found $name
        }
    }
    return [lsort -unique $found]
}

# Report insertion delay by clock
foreach clock {core_clk apb_clk} {
    set values {}
    foreach name [registers [all_registers -clock $clock -edge_triggered -cells]] {
        lappend values [arrival $clock_pin($name)]
    }
    lassign [summary $values] low mean high
    puts [format "clock_report: %s insertion %.3f to %.3f ns, mean %.3f, over %d registers" \
        $clock $low $high $mean [llength $values]]
}

# Report skew at the port registers of each edge
set interfaces {
    west  {bst_valid bst_carrier[*] bst_data[*] bst_strobe bst_ready}
    east  {iq_valid iq_i[*] iq_q[*]}
    north {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr}
}
foreach {edge patterns} $interfaces {
    set cells {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            lappend cells {*}[get_fanout -from $port -endpoints_only -only_cells -flat]
        } else {
            lappend cells {*}[get_fanin -to $port -startpoints_only -only_cells -flat]
        }
    }
    set values {}
    foreach name [registers $cells] {
        lappend values [arrival $clock_pin($name)]
    }
    lassign [summary $values] low mean high
    puts [format "clock_report: %s port registers %d, arrival %.3f to %.3f ns, skew %.3f ns" \
        $edge [llength $values] $low $high [expr {$high - $low}]]
}

# Measure the clock lead of each SRAM over its interface registers
# Only the slow corner has a specified window, so the fast corner is reported
# without a verdict.
set window {0.8 1.0}
set misses 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set macro [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $macro] {
        set pin_name [get_property $pin lib_pin_name]
        if {$pin_name in {A_CLK A_BIST_CLK}} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    set cells [concat [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
        [get_fanout -from $outputs -endpoints_only -only_cells -flat]]
    set macro_arrival [arrival [get_pins -of_objects $macro -filter "lib_pin_name == A_CLK"]]
    set leads {}
    set outside 0
    foreach register [registers $cells] {
        set lead [expr {[arrival $clock_pin($register)] - $macro_arrival}]
        lappend leads $lead
        if {$corner eq "slow" && ($lead < [lindex $window 0] || $lead > [lindex $window 1])} {
            incr outside
        }
    }
    lassign [summary $leads] low mean high
    set line [format "clock_report: %s clock at %.3f ns, lead %.3f to %.3f ns, mean %.3f, over %d interface registers" \
        $name $macro_arrival $low $high $mean [llength $leads]]
    if {$corner eq "slow"} {
        append line ", $outside outside"
    }
    puts $line
    if {$outside} {
        incr misses
    }
}

if {$misses} {
    puts "clock_report: FAIL, $misses SRAMs with a lead outside [lindex $window 0] to [lindex $window 1] ns at the slow corner"
    exit 1
}
puts "clock_report: PASS at the $corner corner"
