# ------------------------------------------------------------------
# cts.tcl   Clock trees of clk_core and clk_fabric, hold repair
# ------------------------------------------------------------------

set build $::env(FLOW_BUILD)

read_db $build/3_place.odb
source flow/setup.tcl
read_sdc constraints/sie_func.sdc

set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7

# Large clock gates become local copies, so that every gated branch has the same shape
source flow/clone_gates.tcl
detailed_placement
estimate_parasitics -placement

# The copies load scan_en with up to 243 more enable pins. Under case analysis repair_design leaves
# that net alone, and run 013 then read 1.6 ns of slew at the copies, so the enable is freed here.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

# The SRAM clock pins leave the clock net during the build, since the builder would put them on a
# macro tree of their own that runs early. They join the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[string match "fakeram*" [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm clk]
        lappend sram_clock_pins $iterm [$iterm getNet]
        $iterm disconnect
    }
}

# Each clock gets its own tree from its south pin. The platform's dummy-load inverter has no
# layout, so no dummy loads are used for balancing.
clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -repair_clock_nets

# Each SRAM clock pin joins the nearest leaf net of the register tree
set leaf_drivers {}
foreach inst [$block getInsts] {
    if {[string match "clkbuf_leaf_*_clk_core_regs" [$inst getName]]} {
        lappend leaf_drivers $inst
    }
}
foreach {iterm net} $sram_clock_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e18
    foreach driver $leaf_drivers {
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no register-tree leaf for [[$iterm getInst] getName]"
    }
    $iterm connect [[$best findITerm Y] getNet]
    puts "cts: [[$iterm getInst] getName] clocked from [$best getName], [expr {$best_distance / 1000.0}] um away"
}

set_propagated_clock [all_clocks]
detailed_placement

# ------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which only the built tree gives. The parasitics
# come first, so that at_mean_arrival picks its reference register from the arrivals with wires,
# as sign-off does (flow/timing_order.tcl).
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/sie_func.sdc

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Routed setup came out 53 ps below the global-route estimate in run 013 (+9.1 to -43.9 ps), so
# repair keeps that much in hand from here on
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin 50 -max_utilization 80
repair_timing -hold -hold_margin 10 -max_utilization 80
detailed_placement
check_placement -verbose
set_case_analysis 0 [get_ports scan_en]

write_db $build/4_cts.odb

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_latency -scenes slow
report_checks -path_delay max -scenes slow -format full_clock_expanded
report_checks -path_delay min -scenes fast -format full_clock_expanded
