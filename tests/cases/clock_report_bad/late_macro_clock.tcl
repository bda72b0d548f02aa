# Macro clock delayed past the hold of its inputs

source $::env(PROJECT_ROOT)/flow/sram_clocks.tcl
read_db $::env(DB)
set block [ord::get_db_block]

# Put a delay cell after the branch driver of one IFFT buffer
# The cell goes where the lead trim would put it. Its write data registers
# sit behind a clock gate, whose derated spread the hold check sees.
set macro [$block findInst u_ifft.u_ifft_buf0.u_macro]
set clock_pin [$macro findITerm A_CLK]
foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
set branch [$clock_pin getNet]
sram_trim_insert $clock_pin sg13g2_dlygate4sd2_1 late_macro_clock $driver
# The branch's routing no longer fits its pins: take it off, as an ECO does
# before routing again, so that an extraction of this database matches it.
odb::dbWire_destroy [$branch getWire]
puts "late_macro_clock: sg13g2_dlygate4sd2_1 after [$driver getName]"
write_db $::env(OUT)
puts "late_macro_clock: wrote $::env(OUT)"
