# ------------------------------------------------------------------
# abstract.tcl   Abstract LEF of the block
# ------------------------------------------------------------------

set build $::env(FLOW_BUILD)
set views $build/views

read_db $build/6_final.odb

file mkdir $build/views.work
set bloated $build/views.work/sie_bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated

# ------------------------------------------------------------------
# Obstructions on M1 to M7 only
# ------------------------------------------------------------------

# The bloated abstract obstructs every layer that holds a shape, the implant layers too, and
# would cover M8 and M9 as soon as the block drew on them. Those two belong to the chip's grid,
# so only the block's routing layers are kept in the OBS section.
set routing_layers {M1 M2 M3 M4 M5 M6 M7}

set source [open $bloated]
set lines [split [read $source] "\n"]
close $source

set kept {}
set in_obs 0
set keep 1
foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} {
        set in_obs 1
    } elseif {$in_obs && $words eq "END"} {
        set in_obs 0
        set keep 1
    } elseif {$in_obs && [regexp {^LAYER\s+(\S+)\s*;} $words -> layer]} {
        set keep [expr {$layer in $routing_layers}]
    }
    if {!$in_obs || $keep || $words eq "OBS"} {
        lappend kept $line
    }
}

set target [open $views/sie.lef w]
puts -nonewline $target [join $kept "\n"]
close $target
