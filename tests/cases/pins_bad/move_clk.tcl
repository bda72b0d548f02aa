# Clock pin one track off

# Move clk one Metal2 track east, keeping its layer and size
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bpin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu + double([$layer getPitchX]) / $dbu}]
set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
set size [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
place_pin -pin_name clk -layer [$layer getName] -location [list $x $y] -pin_size $size -placed_status
puts "move_clk: clk moved to [format {%.3f %.3f} $x $y] on [$layer getName]"
