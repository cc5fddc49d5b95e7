# ------------------------------------------------------------------
# eco.tcl   Timing ECO on the routed database
# ------------------------------------------------------------------

set build $::env(FLOW_BUILD)

read_db $build/5_2_route.odb
source flow/setup.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# The extraction reaches the timer only through a SPEF (run 013). It runs in a session of its own
# (flow/extract.tcl), since extract_parasitics drops the router's patches from the database that
# this stage writes (run 018).
proc extract_spef {db spef log} {
    set ::env(EXTRACT_DB)   $db
    set ::env(EXTRACT_SPEF) $spef
    file delete -force $spef
    exec openroad -threads [ord::thread_count] -no_init -exit -log $log flow/extract.tcl >@ stdout 2>@ stderr
}

# Each corner reads the SPEF, and the constraints come after it, as in sign-off: at_mean_arrival
# picks the register nearest the mean clock arrival from the timer's arrivals when the SDC is read.
# Read before the parasitics (run 018), it chose a register 19 ps later at FF than sign-off's, and
# this timer read hold on the scan_in[1] path 5.4 ps better than sign-off.
proc read_timing {spef} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    set ::clock_tree_built 1
    read_sdc constraints/sie_func.sdc
}

extract_spef $build/5_2_route.odb $build/5_3_eco.spef $build/5_3_extract.log
read_timing $build/5_3_eco.spef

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
# Setup, slew and hold by threshold-voltage swaps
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

proc hold_slack_through {pin} {
    set slack 1e9
    foreach path [find_timing_paths -path_delay min -scenes fast -through $pin] {
        set slack [expr {min($slack, [sta::time_sta_ui [$path slack]])}]
    }
    return $slack
}

# Every swap keeps footprint and pins, so no wire moves; hold needs buffers and a new routing
# round, which this pass leaves out because one router pass takes 48 minutes (run 012). The
# margin is release 1.1's setup goal of 20 ps at sign-off and 5 ps more. repair_timing stopped
# with a segmentation fault in the global router's callback at its first swap on the routed
# database (run 030), so each path under the margin gets its first cell after the launching
# flop that has a faster threshold voltage and keeps 15 ps of hold at FF through it.
set setup_margin 25
set setup_hold_need 15
set setup_swaps 0
for {set round 0} {$round < 40} {incr round} {
    set endpoints {}
    foreach end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin -group_path_count 500 -endpoint_path_count 1] {
        lappend endpoints [get_full_name [$end pin]]
    }
    set swapped 0
    foreach endpoint $endpoints {
        set end [lindex [find_timing_paths -path_delay max -scenes slow -to [get_pins $endpoint]] 0]
        if {$end eq "" || [sta::time_sta_ui [$end slack]] >= $setup_margin} {
            continue
        }

        # Output pins from the endpoint back to the launching flop, then turned round
        set outputs {}
        foreach pin [[$end path] pins] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC|ICG)} $master]} {
                break
            }
            set outputs [linsert $outputs 0 [get_full_name $pin]]
        }
        set done 0
        foreach name $outputs {
            set pin [get_pins $name]
            set inst [get_cells -of_objects $pin]
            if {[vt_neighbour [get_property $inst ref_name] 1] ne "" && [hold_slack_through $pin] >= $setup_hold_need} {
                set done [swap_vt $inst 1]
                break
            }
        }
        if {!$done} {
            puts "eco: setup at $endpoint found no cell to speed up"
        }
        incr swapped $done
    }
    incr setup_swaps $swapped
    if {$swapped == 0} {
        break
    }
}
puts "eco: $setup_swaps cells swapped for setup"
report_worst_slack -max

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
# every path through it keeps 20 ps of setup slack. Release 1.1 keeps 5 ps of hold at sign-off
# for the chip, where a block's hold inside flat timing read 4 to 6 ps worse than alone (the
# sign-off command's closing notes, section "asap7, at 20,000 cells and more"). With the SDC read
# after the parasitics this timer and sign-off differed by 1.1 ps on the worst hold path (run
# 018), so the ECO aims at 6 ps.
set hold_margin 6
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
    foreach end [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1] {
        lappend endpoints [get_full_name [$end pin]]
    }
    set swapped 0
    foreach endpoint $endpoints {
        # Register inputs and SRAM inputs; the walk below stops at the launching register
        if {![regexp {/(D|SI)$} $endpoint] && ![string match "*/u_ram/*" $endpoint]} {
            puts "eco: hold at $endpoint is not a register or SRAM input"
            continue
        }
        set end [lindex [find_timing_paths -path_delay min -scenes fast -to [get_pins $endpoint]] 0]
        if {$end eq "" || [sta::time_sta_ui [$end slack]] >= $hold_margin} {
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

# ------------------------------------------------------------------
# Hold by delay buffers, with the touched nets routed again
# ------------------------------------------------------------------

# A path that no swap can slow enough, such as a scan input through its port buffer to the first
# flop of a chain (run 018: -2.7 ps at sign-off), gets a buffer in front of its endpoint. The
# buffer is the smallest whole-drive one at the regular threshold voltage (about 15 ps at FF);
# the fractional-drive cells stay out, as everywhere in the flow.
set delay_cell BUFx2_ASAP7_75t_R
set delay_setup_need 60
set inserted {}
foreach end [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1] {
    lappend inserted [get_full_name [$end pin]]
}
# The incremental global router records the routing before the change (the sign-off command's
# closing notes, section "ECOs"): it starts ahead of the first new buffer.
set candidates {}
foreach endpoint $inserted {
    set setup [setup_slack_through [get_pins $endpoint]]
    if {$setup < $delay_setup_need} {
        puts "eco: hold at $endpoint has $setup ps of setup slack, too little for a delay buffer"
        continue
    }
    lappend candidates $endpoint $setup
}
# The buffers' nets are routed by a second call of the detailed router on the whole routed block,
# which in run 019 restarted from 1,932 violations, stopped once with DRT-1231 and then did not
# converge within 45 minutes. ECO_BUFFERS=1 (the Makefile's ECO_BUFFERS) turns the buffers on;
# by default the endpoints are listed and left to the swaps above.
if {![info exists ::env(ECO_BUFFERS)] || $::env(ECO_BUFFERS) ne "1"} {
    foreach {endpoint setup} $candidates {
        puts "eco: hold at $endpoint below the margin, no delay buffer (ECO_BUFFERS is not 1)"
    }
    set candidates {}
}
if {[llength $candidates] > 0} {
    global_route -start_incremental
}
set buffers {}
set index 0
foreach {endpoint setup} $candidates {
    set pin [get_pins $endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {double([$box xMin]) / $dbu}]
    set y [expr {double([$box yMin]) / $dbu}]
    set name eco_hold_$index
    incr index
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net

    # The buffer goes into the endpoint's module, under a name made unique with a number, so it is
    # found as the new driver of the endpoint's net
    set driver ""
    foreach term [[$iterm getNet] getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $delay_cell} {
        error "eco: no $delay_cell drives $endpoint after insert_buffer"
    }
    lappend buffers [$driver getName]
    puts "eco: [$driver getName] ($delay_cell) in front of $endpoint, [format %.2f $setup] ps of setup slack before"
}
puts "eco: [llength $buffers] delay buffers inserted for hold"

set after [net_signatures $block]
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
        lappend touched $net
    }
}
puts "eco: [llength $touched] nets with changed pins"
if {[llength $touched] > 2 * [llength $buffers]} {
    error "eco: [llength $touched] nets changed for [llength $buffers] buffers; a swap changed pins or places"
}

if {[llength $buffers] > 0} {
    global_connect

    # Only the new buffers move: every other cell is locked while they are legalised
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getName] ni $buffers && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # The touched nets lose their wires; their neighbours keep theirs
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -verbose

    # A routing call on a routed database can stop with DRT-1231, a pin without an access point,
    # on nets that were not touched (run 015). Those nets lose their wires too, and the call runs
    # again.
    # The error reaches Tcl as its code alone, so the router's output is kept to read the pins.
    for {set attempt 1} {1} {incr attempt} {
        set output ""
        set failed [catch {
            tee -variable output [list detailed_route -output_drc $build/5_3_eco_drc.rpt -or_seed 1 -verbose 1]
        } message]
        if {!$failed} {
            break
        }
        if {$attempt >= 3 || ![string match "*DRT-1231*" $message]} {
            error "eco: detailed_route stopped: $message"
        }
        set again 0
        foreach {all term} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
            set cut [string last / $term]
            set inst_name [string range $term 0 [expr {$cut - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "eco: DRT-1231 names $term, which is not in the database"
            }
            set iterm [$inst findITerm [string range $term [expr {$cut + 1}] end]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
                odb::dbWire_destroy [[$iterm getNet] getWire]
                incr again
            }
        }
        puts "eco: DRT-1231 on attempt $attempt, $again nets unrouted again"
        if {$again == 0} {
            error "eco: detailed_route stopped with DRT-1231 and no routed net to clear"
        }
    }

    if {![design_is_routed]} {
        error "eco: nets are left unrouted"
    }
    set markers 0
    set report [open $build/5_3_eco_drc.rpt]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $report
    puts "eco: $markers router violations after the ECO routing"
    if {$markers > 0} {
        write_db $build/5_3_eco_unconverged.odb
        error "eco: $markers router violations after the ECO routing"
    }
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

# Timing of the written database, on its own extraction
if {[llength $buffers] > 0} {
    extract_spef $build/5_3_eco.odb $build/5_3_eco_after.spef $build/5_3_extract_after.log
    read_spef -corner slow $build/5_3_eco_after.spef
    read_spef -corner fast $build/5_3_eco_after.spef
}
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns
