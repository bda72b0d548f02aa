# Lacewing-MCTX hand-off views

set project $::env(PROJECT_ROOT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set corner $::env(CORNER)
set out $::env(VIEWS_OUT)

# Read one corner only
# With both corners loaded, the fast model takes the clock-to-output of the
# slow corner, which hides hold misses at the top.
switch $corner {
    slow {
        set corner_name slow_1p08V_125C
        read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        foreach sram $srams {
            read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
        }
    }
    fast {
        set corner_name fast_1p32V_m40C
        read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        foreach sram $srams {
            read_liberty $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
        }
    }
    default {
        puts "views: FAIL, unknown corner $corner"
        exit 1
    }
}
read_db $::env(VIEWS_DB)
puts "views: read $::env(VIEWS_DB) at the $corner corner"

# Read the functional constraints with the tree built
# write_timing_model counts an input's driving cell into the model: at a
# clock port into every arc, at a data input into its setup and hold. The
# chip's own driver then adds its delay a second time, which hides hold at
# the top (input hold up to 31 ps short at the fast corner and 142 ps at the
# slow one, comparing A13's views written both ways). So the sg13g2_buf_4 of the
# constraints is taken off every input, and every input gets a plain
# transition instead.
set sdc_file [open $project/constraints/func.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
set driver_line {set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]}
if {[string first $driver_line $sdc_text] < 0} {
    puts "views: FAIL, no '$driver_line' in constraints/func.sdc to take off the inputs"
    exit 1
}
set sdc_text [string map [list $driver_line "# $driver_line (taken off for the timing models)"] $sdc_text]
file mkdir $out/logs
set views_sdc $out/logs/func_views_$corner.sdc
set sdc_file [open $views_sdc w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file
set ::clock_tree_built 1
read_sdc $views_sdc
if {[info exists ::env(VIEWS_SDC_EXTRA)] && $::env(VIEWS_SDC_EXTRA) ne ""} {
    read_sdc $::env(VIEWS_SDC_EXTRA)
    puts "views: constraints of the stepping from $::env(VIEWS_SDC_EXTRA)"
}
set_input_transition 0.10 [all_inputs]

# Extract this corner's parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/lacewing_mctx_$corner_name.spef
read_spef $out/lacewing_mctx_$corner_name.spef
puts "views: wrote lacewing_mctx_$corner_name.spef"

# Write the timing model
set lib_path $out/lacewing_mctx_$corner_name.lib
write_timing_model -library_name lacewing_mctx_$corner_name -cell_name lacewing_mctx $lib_path

# Turn the supply pins into pg_pins
# write_timing_model lists VDD and VSS as plain inputs and leaves the
# semicolon off the cell area, so both are mended in the text.
set lib_file [open $lib_path]
set lib_text [read $lib_file]
close $lib_file
foreach {pin type} {VDD primary_power VSS primary_ground} {
    regsub "pin\\(\"$pin\"\\) \\{\[^\{\}\]*\\}" $lib_text \
        "pg_pin(\"$pin\") {\n      voltage_name : $pin;\n      pg_type : $type;\n    }" lib_text
}
regsub {(\n *nom_voltage *: *([0-9.]+);)} $lib_text "\\1\n  voltage_map (VDD, \\2);\n  voltage_map (VSS, 0.0);" lib_text
regsub {(\n *area : [0-9.]+) *\n} $lib_text "\\1;\n" lib_text
set lib_file [open $lib_path w]
puts -nonewline $lib_file $lib_text
close $lib_file
puts "views: wrote lacewing_mctx_$corner_name.lib"

# Write the other views from the slow session only
if {$corner ne "slow"} {
    exit 0
}

# Write the resolved constraints
write_sdc -no_timestamp $out/lacewing_mctx_func_resolved.sdc
puts "views: wrote lacewing_mctx_func_resolved.sdc"

# Write the abstract
write_abstract_lef -bloat_occupied_layers $out/lacewing_mctx.lef
puts "views: wrote lacewing_mctx.lef"

# Write the netlists
# Decap cells hold devices, so the netlist for LVS keeps them.
set fill_cells {}
set decap_cells {}
foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} {
        lappend fill_cells [$master getName]
    } elseif {[string match sg13g2_decap_* [$master getName]]} {
        lappend decap_cells [$master getName]
    }
}
write_verilog -remove_cells [concat $fill_cells $decap_cells] $out/lacewing_mctx.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/lacewing_mctx_pg.v
puts "views: wrote lacewing_mctx.v and lacewing_mctx_pg.v"
