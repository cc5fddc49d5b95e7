# ------------------------------------------------------------------
# spare_state.tcl   Unused spare cells told apart by their connections
# ------------------------------------------------------------------

# An unused spare has every input on a tie net of its own cluster and every output open. In any
# other state, as when an ECO has taken it, a spare is checked like every other cell.
proc spare_tie_net {net cluster} {
    if {![regexp "^spare_${cluster}_(lo|hi)\$" [$net getName]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [regexp {^TIE(HI|LO)} [[[$iterm getInst] getMaster] getName]]
        }
    }
    return 0
}

proc unused_spare {inst} {
    if {![regexp {^spare_(c\d+)_[a-z0-9]+$} [$inst getName] -> cluster]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                return 0
            }
        } elseif {$net eq "NULL" || ![spare_tie_net $net $cluster]} {
            return 0
        }
    }
    return 1
}
