# Two broken signal pins

read_db $::env(DB)
set block [ord::get_db_block]

# Give clk a second shape one Metal2 track east
set bpin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set pitch [$layer getPitchX]
odb::dbBox_create $bpin $layer [expr {[$box xMin] + $pitch}] [$box yMin] [expr {[$box xMax] + $pitch}] [$box yMax]
puts "broken_pins: clk has [llength [$bpin getBoxes]] shapes"

# Take the pin off pclk
odb::dbBPin_destroy [lindex [[$block findBTerm pclk] getBPins] 0]
puts "broken_pins: pclk has [llength [[$block findBTerm pclk] getBPins]] pins"

write_db $::env(OUT)
puts "broken_pins: wrote $::env(OUT)"
