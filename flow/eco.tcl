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

# The extraction reaches the timer only through a SPEF (run 013)
write_spef $build/5_3_eco.spef
read_spef $build/5_3_eco.spef

puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
if {$setup_slack >= 0 && $hold_slack >= 0} {
    puts "eco: routed timing met, nothing to repair"
    write_db $build/5_3_eco.odb
    exit
}

# ------------------------------------------------------------------
# Net signatures
# ------------------------------------------------------------------

# Pins and places of every net; a threshold-voltage swap keeps both
proc net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[$inst getLocation]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set before [net_signatures $block]

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Setup is repaired by threshold-voltage swaps alone, which keep every footprint and pin, so that
# no wire moves. Hold repair needs buffers and a new routing round, which this pass leaves out
# because one router pass takes 48 minutes (run 012).
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_size_down -skip_last_gasp -match_cell_footprint

set after [net_signatures $block]
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
        incr touched
    }
}
puts "eco: $touched nets with changed pins"
if {$touched > 0} {
    error "eco: a swap changed pins or places, which this stage does not reroute"
}

write_db $build/5_3_eco.odb

puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns
