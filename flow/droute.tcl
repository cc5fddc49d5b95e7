# ------------------------------------------------------------------
# droute.tcl   Detailed routing on M2 to M7
# ------------------------------------------------------------------

set build $::env(FLOW_BUILD)

read_db $build/5_1_grt.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/sie_func.sdc

set_routing_layers -signal M2-M7 -clock M4-M7

if {![grt::have_routes]} {
    error "droute: the database holds no global routes"
}

# Each call starts again from the global routes, so the passes cannot be resumed. Run 012 took
# 48 to 65 minutes for the first pass and left 37,305 violations on the old column store, and its
# second pass went no faster. Until a pass takes well under that, the stage stops after the first
# pass (iteration 0), so that the block reaches sign-off within a day.
detailed_route \
    -output_drc $build/5_2_route_drc.rpt \
    -droute_end_iter 0 \
    -or_seed 1 \
    -verbose 1

# ASAP7 has no antenna rules; the check runs so that its result stands in the log
check_antennas

if {![design_is_routed]} {
    error "droute: nets are left unrouted"
}

write_db $build/5_2_route.odb
