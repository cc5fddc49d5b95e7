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

# Search and repair runs in the same call as the first pass, up to the router's 64 iterations,
# and stops at the first iteration without violations. A second call on the routed database of
# run 015 kept the routes but stopped nine minutes in with DRT-1231 (a pin with no access point),
# so the passes are not split across sessions.
detailed_route \
    -output_drc $build/5_2_route_drc.rpt \
    -drc_report_iter_step 1 \
    -or_seed 1 \
    -verbose 1

# ASAP7 has no antenna rules; the check runs so that its result stands in the log
check_antennas

if {![design_is_routed]} {
    error "droute: nets are left unrouted"
}

# Router violations left
set markers 0
set report [open $build/5_2_route_drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $report
puts "droute: $markers router violations left"

# A database with violations is kept under another name, and the stage fails, unless
# DROUTE_ALLOW_VIOLATIONS=1 lets the flow go on to sign-off with routing listed as open
if {$markers > 0 && !([info exists ::env(DROUTE_ALLOW_VIOLATIONS)] && $::env(DROUTE_ALLOW_VIOLATIONS) == 1)} {
    write_db $build/5_2_route_unconverged.odb
    error "droute: $markers router violations are left"
}

write_db $build/5_2_route.odb
