# Macro clock taken from the clock port

read_db $::env(DB)
set block [ord::get_db_block]

# Move A_CLK of one delay-line bank onto the clk port net
# The bank then sees the clock about one insertion delay ahead of its
# registers, which is well above the setup bound of its write data.
set macro [$block findInst u_pfb.u_pfb_bank2.u_macro]
set clock_pin [$macro findITerm A_CLK]
set port_net [[$block findBTerm clk] getNet]
puts "early_macro_clock: moving [$macro getName]/A_CLK from [[$clock_pin getNet] getName] to [$port_net getName]"
$clock_pin disconnect
$clock_pin connect $port_net
write_db $::env(OUT)
puts "early_macro_clock: wrote $::env(OUT)"
