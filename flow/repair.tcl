# ------------------------------------------------------------------
# repair.tcl   Placement repair at SS and FF, legal placement
# ------------------------------------------------------------------

set build $::env(FLOW_BUILD)

read_db $build/3_1_global_place.odb
source flow/setup.tcl
read_sdc constraints/sie_func.sdc

set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement


# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# scan_en is left free while repairing, so that its net gets buffers and shift paths are timed too
unset_case_analysis [get_ports scan_en]

buffer_ports

repair_design

# Scan flops may be sized within their own family, so a weak one on a critical path is not
# kept. Sliced registers are not touched, so their columns stay as placed.
unset_dont_use [get_lib_cells */SDFH*]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# Both corners are loaded, so setup is repaired at SS with FF in view. Hold waits for the clock tree.
# Legal placement costs about 40 ps on the worst paths, so repair keeps that much in hand.
repair_timing -setup -setup_margin 40 -max_utilization 80

# ------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------

detailed_placement
optimize_mirroring

# A second round on the legal placement takes back what legalization lost
estimate_parasitics -placement
repair_timing -setup -max_utilization 80
detailed_placement
check_placement -verbose

# The hold on sliced registers ends with repair, so the clock tree can rewire their clock pins
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        unset_dont_touch [get_cells [$inst getName]]
    }
}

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
