# Pin placement by edge

# Take the pins of another stepping from its file
if {[info exists setting(PIN_FILE)]} {
    source $project/$setting(PIN_FILE)
    return
}

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

set die_y1 [expr {double([[$block getDieArea] yMax]) / $dbu}]

# West edge, burst input above the symbol buffer
# Macros flush with an edge leave no way in below them.
lassign [macro_box u_symbol_buffer] -> -> -> west_y0
set_io_pin_constraint -pin_names [ports_matching {bst_*}] \
    -region left:[format "%.2f-%.2f" [expr {$west_y0 + $setting(MACRO_CHANNEL)}] [expr {$die_y1 - $setting(MACRO_CHANNEL)}]]

# East edge, I/Q output between the two rows
lassign [macro_box u_pfb_bank3] -> -> -> east_y0
lassign [macro_box u_pfb_bank1] -> east_y1
set_io_pin_constraint -pin_names [ports_matching {iq_*}] \
    -region right:[format "%.2f-%.2f" [expr {$east_y0 + $setting(MACRO_CHANNEL)}] [expr {$east_y1 - $setting(MACRO_CHANNEL)}]]

# North edge, APB west of the north row
lassign [macro_box u_ifft_buf0] north_row_x0
set_io_pin_constraint -pin_names [ports_matching {apb_* pclk presetn}] \
    -region top:[format "%.2f-%.2f" $setting(MACRO_CHANNEL) [expr {$north_row_x0 - $setting(MACRO_CHANNEL)}]]

# South edge, clock, reset and test ports in the gap of the south row
lassign [macro_box u_ifft_buf1] -> -> gap_x0
lassign [macro_box u_pfb_bank2] gap_x1
set_io_pin_constraint -pin_names [ports_matching {clk rst_n test_mode scan_en scan_in* scan_out*}] \
    -region bottom:[format "%.2f-%.2f" [expr {$gap_x0 + $setting(MACRO_HALO)}] [expr {$gap_x1 - $setting(MACRO_HALO)}]]

place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance $setting(MACRO_CHANNEL) -min_distance 0.96
