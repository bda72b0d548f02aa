# Parasitics that belong to the database
#
# read_spef only warns where a net or pin of the SPEF is missing from the
# database, and says nothing of a routed net that the SPEF leaves out, so an
# older extraction or that of another database would be timed without a word.
# read_matching_spef reads the SPEF with its messages kept and returns a list
# of problems, empty when the SPEF matches:
#   - any warning or error of the timer while reading it;
#   - any net that has routing in the database but no parasitics;
#   - any net whose parasitics lack some of its pins.
# Nets without routing (floating outputs, unread inputs, and nets that an edit
# left unrouted) have nothing to extract and are not counted.

proc read_matching_spef {spef} {
    if {![file readable $spef]} {
        return [list "cannot read $spef"]
    }
    utl::teeStringBegin
    set failed [catch {read_spef $spef} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        return [list "cannot read $spef: $message"]
    }
    set problems {}

    # Lines of the SPEF that the database doesn't hold
    set mismatches [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-[0-9]+\].*$} $text]
    if {[llength $mismatches]} {
        lappend problems "[llength $mismatches] SPEF lines that do not match the database,\
            first: [lindex $mismatches 0]"
    }

    # Routed nets without parasitics, and nets with some pins left out
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp -line {^Found ([0-9]+) unannotated drivers\.$} $report -> unannotated]
        || ![regexp -line {^Found ([0-9]+) partially unannotated drivers\.$} $report -> partial]} {
        return [concat $problems [list "cannot parse report_parasitic_annotation: [string range $report 0 200]"]]
    }
    set block [ord::get_db_block]
    set routed {}
    set listed 0
    set section none
    foreach line [split $report \n] {
        if {[string match "Found * partially unannotated drivers." $line]} {
            set section partial
            continue
        } elseif {[string match "Found * unannotated drivers." $line]} {
            set section unannotated
            continue
        }
        if {![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        incr listed
        if {$section ne "unannotated"} {
            continue
        }
        set term [$block findITerm $name]
        if {$term eq "NULL"} {
            set term [$block findBTerm $name]
        }
        if {$term eq "NULL"} {
            lappend problems "report_parasitic_annotation names $name, which is not in the database"
            continue
        }
        set net [$term getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            lappend routed [$net getName]
        }
    }
    if {$listed != $unannotated + $partial} {
        lappend problems "report_parasitic_annotation lists $listed drivers for\
            [expr {$unannotated + $partial}] counted"
    }
    if {[llength $routed]} {
        lappend problems "[llength $routed] routed nets without parasitics in $spef, first [lindex $routed 0]"
    }
    if {$partial > 0} {
        lappend problems "$partial nets whose parasitics in $spef lack some of their pins"
    }
    puts "spef_match: $spef matches the database:\
        [expr {[llength $problems] ? "no" : "yes"}] ($unannotated unrouted drivers without parasitics)"
    return $problems
}
