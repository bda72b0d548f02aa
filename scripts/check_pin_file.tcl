# Pin file against its reference database

set db_file $::env(DB)
set reference_file $::env(REF_DB)
set pin_file $::env(PIN_FILE)
set extra_file [expr {[info exists ::env(PIN_FILE_EXTRA)] ? $::env(PIN_FILE_EXTRA) : ""}]

# Shapes of every signal terminal as name, status, layer and box per shape
proc signal_pins {block} {
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [$bpin getPlacementStatus] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set pins [$bterm getName] $shapes
    }
    return $pins
}

# Compare every pin with the reference and count the differences
proc compare_pins {stage reference pins} {
    set differences 0
    foreach name [lsort [dict keys $reference]] {
        set expected [dict get $reference $name]
        if {![dict exists $pins $name]} {
            puts "check_pin_file: $stage, $name missing"
            incr differences
            continue
        }
        set found [dict get $pins $name]
        if {[llength $found] != 1 || $found ne $expected} {
            puts "check_pin_file: $stage, $name is {[join $found {, }]}, reference {[join $expected {, }]}"
            incr differences
        }
    }
    foreach name [lsort [dict keys $pins]] {
        if {![dict exists $reference $name]} {
            puts "check_pin_file: $stage, $name not in the reference"
            incr differences
        }
    }
    return $differences
}

# Read the reference into a database of its own
set reference_db [odb::dbDatabase_create]
if {[catch {odb::read_db $reference_db $reference_file} message]} {
    puts "check_pin_file: FAIL, cannot read $reference_file: $message"
    exit 1
}
set reference [signal_pins [[$reference_db getChip] getBlock]]
foreach name [dict keys $reference] {
    if {[llength [dict get $reference $name]] != 1} {
        puts "check_pin_file: FAIL, $name has [llength [dict get $reference $name]] shapes in $reference_file"
        exit 1
    }
}
puts "check_pin_file: [dict size $reference] signal pins in $reference_file"

# Read the database under test
if {[catch {read_db $db_file} message]} {
    puts "check_pin_file: FAIL, cannot read $db_file: $message"
    exit 1
}
set block [ord::get_db_block]
set before [signal_pins $block]
set moved 0
foreach name [dict keys $before] {
    if {[dict exists $reference $name] && [dict get $before $name] ne [dict get $reference $name]} {
        incr moved
    }
}
puts "check_pin_file: $moved of [dict size $before] signal pins in $db_file differ from the reference before the pin file"
if {$moved == 0} {
    puts "check_pin_file: FAIL, $db_file already holds the reference pins, so the pin file would not be exercised"
    exit 1
}

# Source the pin file twice, as the flow does
set failed 0
foreach pass {1 2} {
    if {[catch {source $pin_file} message]} {
        puts "check_pin_file: FAIL, $pin_file stopped at pass $pass: $message"
        exit 1
    }
    if {$extra_file ne ""} {
        puts "check_pin_file: sourcing $extra_file after pass $pass"
        source $extra_file
    }
    set differences [compare_pins "pass $pass" $reference [signal_pins $block]]
    puts "check_pin_file: pass $pass, $differences of [dict size $reference] signal pins differ from the reference"
    if {$differences} {
        set failed 1
    }
}

# Report the verdict
if {$failed} {
    puts "check_pin_file: FAIL, $pin_file does not give the pins of $reference_file"
    exit 1
}
puts "check_pin_file: PASS, $pin_file gives every signal pin of $reference_file with one shape, sourced twice"
