# ------------------------------------------------------------------
# place.tcl   Global placement, repair and legal placement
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

global_placement -timing_driven -routability_driven -density 0.60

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

if {![check_setup -verbose]} {
    error "place: the timing setup is incomplete, for example an unconstrained endpoint"
}

write_db $build/3_1_global_place.odb
if {[info exists ::env(GLOBAL_PLACE_ONLY)]} {
    exit
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# scan_en is left free while repairing, so that its net gets buffers and shift paths are timed too
unset_case_analysis [get_ports scan_en]

buffer_ports

repair_design

# Both corners are loaded, so setup is repaired at SS with FF in view. Hold waits for the clock tree.
repair_timing -setup -max_utilization 80

# ------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/3_place.odb

estimate_parasitics -placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]

report_design_area
report_cell_usage

# Path objects last only until the next search, so the worst slack is read at once
set core_wns [get_property [find_timing_paths -path_group clk_core -scenes slow -group_path_count 1] slack]
set core_failing [find_timing_paths -path_group clk_core -scenes slow -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set core_tns 0.0
foreach path $core_failing {
    set core_tns [expr {$core_tns + [get_property $path slack]}]
}
puts [format "clk_core at SS: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
    $core_wns $core_tns [llength $core_failing]]

# Worst path of each group, as instance name patterns of its start and end
set groups {
    ingress                   {}                     {u_ingress/*}
    vector_register_to_lanes  {u_vector_reg/*}        {*u_acc_lane*}
    lanes                     {*u_acc_lane*}          {*u_acc_lane*}
    statistics_rmw            {}                     {u_stat*_mem*/*}
    sram_reads                {*/u_ram}               {}
    tile                      {}                     {u_chol_tile/*}
    pivot                     {}                     {u_chol_tile/u_pivot/*}
    multiply_lanes            {}                     {u_mult_array/u_lane*}
    egress                    {}                     {u_egress/*}
}
foreach {group from to} $groups {
    set arguments {}
    if {$from ne ""} {
        lappend arguments -from [get_cells $from]
    }
    if {$to ne ""} {
        lappend arguments -to [get_cells $to]
    }
    puts "\n==== $group"
    report_checks {*}$arguments -scenes slow -path_delay max -format full_clock_expanded -fields {slew cap fanout}
}
