# ------------------------------------------------------------------
# place.tcl   Slices, global placement and scan stitching
# ------------------------------------------------------------------

set build $::env(FLOW_BUILD)

read_db $build/2_2_pdn.odb
source flow/setup.tcl

# A constraint that matches nothing is only a warning in OpenSTA, so the log of read_sdc is searched for it
utl::redirectStringBegin
read_sdc constraints/sie_func.sdc
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
if {[regexp {STA-\d+\] (port|pin|instance|net|clock|lib cell) \S+ not found} $sdc_log unmatched]} {
    error "place: the SDC names an object that does not exist ($unmatched)"
}

set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------

source flow/slices.tcl

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

# CI places without the timing and routability modes (PLACE_MODE=fast): its checks of the
# constraints and taps read no slack and no congestion, and the two modes take most of the time
if {[info exists ::env(PLACE_MODE)] && $::env(PLACE_MODE) eq "fast"} {
    global_placement -density 0.60
} elseif {![info exists ::env(PLACE_MODE)] || $::env(PLACE_MODE) eq "timing"} {
    global_placement -timing_driven -routability_driven -density 0.60
} else {
    error "place: PLACE_MODE must be timing or fast, not $::env(PLACE_MODE)"
}

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

source flow/spares.tcl

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

source flow/scan_stitch.tcl

# ------------------------------------------------------------------
# Placement checks
# ------------------------------------------------------------------

global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "place: macro [$inst getName] is not fixed inside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "place: macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

estimate_parasitics -placement

source flow/check_setup.tcl
check_timing_setup

write_db $build/3_1_global_place.odb
