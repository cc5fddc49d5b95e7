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

# The extraction reaches the timer only through a SPEF (run 013). It runs in a session of its own
# (flow/extract.tcl), since extract_parasitics drops the router's patches from the database that
# this stage writes (run 018).
set ::env(EXTRACT_DB)   $build/5_2_route.odb
set ::env(EXTRACT_SPEF) $build/5_3_eco.spef
file delete -force $build/5_3_eco.spef
exec openroad -threads [ord::thread_count] -no_init -exit -log $build/5_3_extract.log flow/extract.tcl >@ stdout 2>@ stderr
read_spef $build/5_3_eco.spef

puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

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

# ------------------------------------------------------------------
# Slew and hold by threshold-voltage swaps
# ------------------------------------------------------------------

# The same cell in the next faster (or slower) threshold voltage; empty at the end of the range
proc vt_neighbour {master step} {
    set flavours {R L SL}
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
        return ""
    }
    set index [expr {[lsearch $flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $flavours]} {
        return ""
    }
    return "$stem[lindex $flavours $index]"
}

proc swap_vt {inst step} {
    set master [get_property $inst ref_name]
    set target [vt_neighbour $master $step]
    if {$target eq "" || [get_lib_cells -quiet */$target] eq ""} {
        return 0
    }
    replace_cell $inst [lindex [get_lib_cells */$target] 0]
    puts "eco: [get_full_name $inst] $master -> $target"
    return 1
}

proc net_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

# Sign-off reads routed slew within a few picoseconds of this timer against its 0.32 ns limit
# (run 015: 322.3 ps on one pin at SS), so every driver above 300 ps gets a faster threshold
# voltage
set_max_transition 300 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_swaps 0
foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        continue
    }
    if {[get_property $pin direction] ne "output"} {
        set pin [net_driver $pin]
    }
    if {$pin ne ""} {
        incr slew_swaps [swap_vt [get_cells -of_objects $pin] 1]
    }
}
puts "eco: $slew_swaps drivers swapped for slew"

# Hold misses sit on scan inputs, behind hold buffers or straight from the previous flop. The cell
# nearest the endpoint on the path that can take a slower threshold voltage is swapped, while
# every path through it keeps 20 ps of setup slack. 2 ps of hold margin covers the sign-off
# timer, which read up to 0.3 ps differently on these paths (run 015).
proc setup_slack_through {pin} {
    set slack 1e9
    foreach path [find_timing_paths -path_delay max -scenes slow -through $pin] {
        set slack [expr {min($slack, [sta::time_sta_ui [$path slack]])}]
    }
    return $slack
}

# A swap invalidates the timer's path objects, so each endpoint's path is found again and read
# into names before anything changes
set hold_swaps 0
for {set round 0} {$round < 3} {incr round} {
    set endpoints {}
    foreach end [find_timing_paths -path_delay min -scenes fast -slack_max 2 -group_path_count 200 -endpoint_path_count 1] {
        lappend endpoints [get_full_name [$end pin]]
    }
    set swapped 0
    foreach endpoint $endpoints {
        if {![regexp {/(D|SI)$} $endpoint]} {
            puts "eco: hold at $endpoint is not a register input"
            continue
        }
        set end [lindex [find_timing_paths -path_delay min -scenes fast -to [get_pins $endpoint]] 0]
        if {$end eq "" || [sta::time_sta_ui [$end slack]] >= 2} {
            continue
        }

        # The path's pins run from the endpoint back through the launching flop into its clock
        # tree, so the walk ends at the first sequential cell
        set outputs {}
        foreach pin [[$end path] pins] {
            if {[get_property $pin direction] eq "output"} {
                lappend outputs [get_full_name $pin]
            }
        }
        set done 0
        foreach name $outputs {
            set pin [get_pins $name]
            set inst [get_cells -of_objects $pin]
            set master [get_property $inst ref_name]
            if {[vt_neighbour $master -1] ne "" && [setup_slack_through $pin] >= 20} {
                set done [swap_vt $inst -1]
                break
            }
            if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC|ICG)} $master]} {
                break
            }
        }
        if {!$done} {
            puts "eco: hold at $endpoint found no cell to slow"
        }
        incr swapped $done
    }
    incr hold_swaps $swapped
    if {$swapped == 0} {
        break
    }
}
puts "eco: $hold_swaps cells swapped for hold"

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

# The router's patches must reach the final database and the GDS
set patches 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_RECT} {
            incr patches
        }
    }
}
puts "eco: $patches router patches in the database"
if {$patches == 0} {
    error "eco: the routed database holds no router patch"
}

write_db $build/5_3_eco.odb

puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns
