# ------------------------------------------------------------------
# view_sdc.tcl   Constraints of one mode with every value resolved
# ------------------------------------------------------------------

set build $::env(FLOW_BUILD)
set mode  $::env(VIEW_MODE)
set views $build/views

read_db $build/6_final.odb

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# The SDC places its port delays at the register nearest the mean clock arrival at every
# loaded corner, so all three are loaded and the chosen pin serves each of them.
source flow/view_libraries.tcl

define_corners ss tt ff
foreach corner {ss tt ff} {
    read_view_libraries [string toupper $corner] $build/views.work/lib $corner
}

# Every corner's file holds the same extraction, so one read serves all three
read_spef $views/sie_ss.spef

# ------------------------------------------------------------------
# Constraints as read, written back
# ------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/sie_$mode.sdc

write_sdc -no_timestamp $views/sie_$mode.sdc

# Each corner's fakeram library brings its own copy of the SRAM derates
set source [open $views/sie_$mode.sdc]
set lines [split [read $source] "\n"]
close $source

set kept {}
foreach line $lines {
    if {[string match "set_timing_derate*" $line] && $line in $kept} {
        continue
    }
    lappend kept $line
}
set target [open $views/sie_$mode.sdc w]
puts -nonewline $target [join $kept "\n"]
close $target
