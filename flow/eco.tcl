# ------------------------------------------------------------------
# eco.tcl   Timing ECO on the routed database
# ------------------------------------------------------------------

set build $::env(FLOW_BUILD)

read_db $build/5_2_route.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/sie_func.sdc

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------
# Net signatures
# ------------------------------------------------------------------

# A net whose pins change or move loses its wires, so that the router draws it again
proc net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[$inst getLocation]/[[$inst getMaster] getName]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
if {$setup_slack >= 0 && $hold_slack >= 0} {
    puts "eco: routed timing met, nothing to repair"
    write_db $build/5_3_eco.odb
    exit
}

set before [net_signatures $block]

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# The scan enable is left free, so that shift paths keep their hold repair
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_timing -setup -setup_margin 5 -max_utilization 80
repair_timing -hold -hold_margin 5 -max_utilization 80
detailed_placement
check_placement -verbose

set after [net_signatures $block]
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
puts "eco: $touched nets changed"

global_route -end_incremental
set_case_analysis 0 [get_ports scan_en]

detailed_route \
    -output_drc $build/5_3_eco_drc.rpt \
    -droute_end_iter 1 \
    -or_seed 1 \
    -verbose 1

if {![design_is_routed]} {
    error "eco: nets are left unrouted"
}

write_db $build/5_3_eco.odb

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns
