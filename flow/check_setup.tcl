# ------------------------------------------------------------------
# check_setup.tcl   Timing setup check that passes only spares
# ------------------------------------------------------------------

# check_setup -verbose prints a warning line with a count for each kind of miss, then its objects.
# The one kind allowed is an unclocked register pin of a spare flop, whose clock pin is tied.
proc check_timing_setup {} {
    utl::redirectStringBegin
    check_setup -verbose
    set report [utl::redirectStringEnd]
    puts -nonewline $report

    set misses {}
    set kind ""
    set expected 0
    set listed 0
    foreach line [split $report \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count what]} {
            if {$listed != $expected} {
                lappend misses "$kind: $listed of $expected objects listed"
            }
            set kind $what
            set expected $count
            set listed 0
        } elseif {$kind ne "" && [regexp {^  (\S+)$} $line -> object]} {
            incr listed
            if {![string match "unclocked register/latch pin*" $kind] || ![string match spare_* $object]} {
                lappend misses "$kind: $object"
            }
        } else {
            lappend misses "unparsed line: $line"
        }
    }
    if {$listed != $expected} {
        lappend misses "$kind: $listed of $expected objects listed"
    }
    if {[llength $misses] > 0} {
        error "check_setup: [llength $misses] misses, first [lindex $misses 0]"
    }
}
