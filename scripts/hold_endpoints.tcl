# ------------------------------------------------------------------
# hold_endpoints.tcl   Hold slack of every endpoint on one database, as a CSV
# ------------------------------------------------------------------
#
# Run as:
#   HOLD_DB=build/flow/5_1_grt.odb HOLD_OUT=grt.csv \
#       openroad -threads 4 -no_init -exit scripts/hold_endpoints.tcl
#   HOLD_DB=build/flow/5_2_route.odb HOLD_SPEF=build/flow/5_3_eco.spef HOLD_OUT=routed.csv \
#       openroad -threads 4 -no_init -exit scripts/hold_endpoints.tcl
#
# Parasitics come first and the functional constraints after them, as in sign-off: at_mean_arrival
# picks the port paths' reference register from the arrivals that the timer has when the SDC is
# read. Without HOLD_SPEF the parasitics are the global router's estimate from the guides in the
# database. The scan enable is left free, as in the flow's repairs, so that shift paths are timed
# beside the functional ones. Each row holds an endpoint, its worst hold slack over both corners
# (ps) and its worst setup slack (ps). A database without global routes fails.

set db [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : ""}]
set out [expr {[info exists ::env(HOLD_OUT)] ? $::env(HOLD_OUT) : ""}]
if {$db eq "" || $out eq ""} {
    error "hold_endpoints: set HOLD_DB and HOLD_OUT"
}

read_db $db
source flow/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    read_spef -corner slow $::env(HOLD_SPEF)
    read_spef -corner fast $::env(HOLD_SPEF)
    set source "spef"
} else {
    if {![grt::have_routes]} {
        error "hold_endpoints: $db holds no global routes and no HOLD_SPEF is given"
    }
    estimate_parasitics -global_routing
    set source "global_routing"
}
set ::clock_tree_built 1
read_sdc constraints/sie_func.sdc
unset_case_analysis [get_ports scan_en]

report_worst_slack -max
report_worst_slack -min

set count 0
set channel [open $out w]
puts $channel "endpoint,hold_ps,setup_ps"
foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold eq "" || [string match -nocase "*inf*" $hold]} {
        continue
    }
    if {[string match -nocase "*inf*" $setup]} {
        set setup ""
    }
    puts $channel "$name,$hold,$setup"
    incr count
}
close $channel
if {$count == 0} {
    error "hold_endpoints: no endpoint with a hold check"
}
puts "hold_endpoints: $count endpoints with a hold check, parasitics from $source, written to $out"
