# Bank write data slowed past its setup

source $::env(PROJECT_ROOT)/flow/sram_clocks.tcl
read_db $::env(DB)
set block [ord::get_db_block]

# Put three delay cells in front of one write data pin of a bank
# The lane adder's path to that pin then misses setup against the early
# arrival of the bank clock.
set macro [$block findInst u_pfb.u_pfb_bank0.u_macro]
set data_pin [$macro findITerm {A_DIN[2]}]
foreach iterm [[$data_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
# The data net's routing no longer fits its pins: take it off, as an ECO does
# before routing again, so that an extraction of this database matches it.
odb::dbWire_destroy [[$data_pin getNet] getWire]
for {set index 0} {$index < 3} {incr index} {
    set cell [sram_trim_insert $data_pin sg13g2_dlygate4sd2_1 slow_write_data_$index $driver]
    [[$cell findITerm X] getNet] setSigType SIGNAL
}
puts "slow_write_data: three sg13g2_dlygate4sd2_1 in front of [$macro getName]/A_DIN\[2\]"
write_db $::env(OUT)
puts "slow_write_data: wrote $::env(OUT)"
