# Hold buffer share of standard-cell area

set db_file $::env(DB)
set limit [expr {[info exists ::env(HOLD_SHARE_LIMIT)] ? $::env(HOLD_SHARE_LIMIT) : 8.0}]

if {[catch {read_db $db_file} message]} {
    puts "hold_share: FAIL, cannot read $db_file: $message"
    exit 1
}
set block [ord::get_db_block]
puts "hold_share: read $db_file"

# Sum standard-cell area, leaving out fill, decap, tap and antenna cells
# repair_timing -hold names every buffer that it inserts holdN, which is how
# they are told from the setup and slew repair buffers.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
array set hold_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} ||
        [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        incr hold_masters([$master getName])
    }
}
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {$cell_area / $dbu / $dbu}]
set hold_area [expr {$hold_area / $dbu / $dbu}]
if {$cell_area <= 0} {
    puts "hold_share: FAIL, $db_file holds no standard cells"
    exit 1
}

# Report by cell and judge against the limit
foreach master [lsort [array names hold_masters]] {
    puts [format "hold_share: %6d x %s" $hold_masters($master) $master]
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_share: %d hold buffers, %.1f um2 of %.1f um2 standard-cell area, %.2f%% (limit %.2f%%)" \
    $hold_count $hold_area $cell_area $share $limit]
if {$hold_count == 0} {
    puts "hold_share: note, no hold buffers in this database"
}
if {$share > $limit} {
    puts "hold_share: FAIL, share over the limit"
    exit 1
}
puts "hold_share: PASS"
