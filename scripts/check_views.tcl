# ------------------------------------------------------------------
# check_views.tcl   One hand-off view read back in a fresh session
# ------------------------------------------------------------------

set part   $::env(CHECK_PART)
set build  $::env(CHECK_BUILD)
set views  $::env(CHECK_VIEWS)
set result [open $::env(CHECK_OUT) w]

proc note {args} {
    puts $::result [join $args "\t"]
}

proc miss {message} {
    note FAIL $message
    puts "check_views: FAIL $message"
}

proc um {value} {
    return [format %.3f [expr {$value / 1000.0}]]
}

proc box_text {layer box} {
    return "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# ------------------------------------------------------------------
# Abstract LEF against the database
# ------------------------------------------------------------------

if {$part eq "lef"} {
    read_db $build/6_final.odb
    set block [ord::get_db_block]
    set die [$block getDieArea]
    note die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]

    if {[catch {read_lef $views/sie.lef} message]} {
        miss "read_lef stopped: $message"
    }
    set master [[ord::get_db] findMaster sie]
    if {$master eq "NULL"} {
        miss "sie.lef holds no macro sie"
        note done
        exit 0
    }
    note lef_size [um [$master getWidth]] [um [$master getHeight]]
    if {[$die xMin] != 0 || [$die yMin] != 0 || [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        miss "LEF size [um [$master getWidth]] x [um [$master getHeight]] is not the die [um [$die dx]] x [um [$die dy]]"
    }

    # Pins: name, direction, use, layer and every rectangle
    set checked 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            miss "port $name has no LEF pin"
            continue
        }
        incr checked
        if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
            miss "pin $name is [$mterm getIoType] [$mterm getSigType] in the LEF, [$bterm getIoType] [$bterm getSigType] in the database"
        }
        set database_shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend database_shapes [box_text [[$box getTechLayer] getName] $box]
            }
        }
        set lef_shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend lef_shapes [box_text [[$box getTechLayer] getName] $box]
            }
        }
        if {[lsort -unique $database_shapes] ne [lsort -unique $lef_shapes]} {
            miss "pin $name: LEF [lsort -unique $lef_shapes], database [lsort -unique $database_shapes]"
        }

        # Edge and layer of each port group
        foreach shape $lef_shapes {
            lassign $shape layer x0 y0 x1 y1
            switch -glob $name {
                VDD - VSS {
                    set placed [expr {$layer eq "M7"}]
                    set where "on M7"
                }
                in_* {
                    set placed [expr {$x0 == 0}]
                    set where "on the west edge"
                }
                eg_* {
                    set placed [expr {$x1 == [$die xMax]}]
                    set where "on the east edge"
                }
                default {
                    set placed [expr {$y0 == 0}]
                    set where "on the south edge"
                }
            }
            if {!$placed} {
                miss "pin $name has a shape $shape that is not $where"
            }
        }
    }
    foreach mterm [$master getMTerms] {
        if {[$block findBTerm [$mterm getName]] eq "NULL"} {
            miss "LEF pin [$mterm getName] is no port of the database"
        }
    }
    note pins $checked [llength [$master getMTerms]]

    # Obstructions: M1 to M7 over the whole outline, nothing above
    set obstructed {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        dict lappend obstructed $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    note obstructions [lsort [dict keys $obstructed]]
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        if {![dict exists $obstructed $layer]} {
            miss "no obstruction on $layer"
        } elseif {[list 0 0 [$master getWidth] [$master getHeight]] ni [dict get $obstructed $layer]} {
            miss "the obstruction on $layer does not cover the outline"
        }
    }
    foreach layer [dict keys $obstructed] {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {[$tech_layer getRoutingLevel] > 7 || $layer in {V7 V8 V9 Pad}} {
            miss "obstruction on $layer, which belongs to the chip's grid"
        }
    }
}

# ------------------------------------------------------------------
# Port timing of one corner, for the Liberty view
# ------------------------------------------------------------------

if {$part eq "liberty"} {
    set process $::env(CHECK_CORNER)
    read_db $build/6_final.odb
    source flow/view_libraries.tcl
    read_view_libraries $process $::env(CHECK_WORK)/lib
    read_sdc $::env(CHECK_SDC)
    set_input_transition 0 [all_inputs]
    read_spef $views/sie_[string tolower $process].spef

    # Every driver on a net must carry parasitics. The spares' outputs are open, so they drive
    # no net and have none.
    set annotation $::env(CHECK_WORK)/annotation_$process.txt
    report_parasitic_annotation -report_unannotated > $annotation
    set source [open $annotation]
    set report [read $source]
    close $source
    foreach kind {unannotated {partially unannotated}} {
        if {![regexp "Found (\\d+) $kind drivers" $report -> count]} {
            miss "no count of $kind drivers in the annotation report"
        }
    }
    set open_outputs 0
    set listed 0
    foreach line [split $report \n] {
        if {[regexp {^ (\S+)$} $line -> name]} {
            incr listed
            set iterm [[ord::get_db_block] findITerm $name]
            # A metal-only change can leave a driver whose net lost every load (a tie cell whose
            # spares were all taken, a register input that moved to a new cone): no wire, nothing
            # to annotate
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
            if {$iterm ne "NULL" && ($net eq "NULL" ||
                    ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0))} {
                incr open_outputs
            } else {
                miss "driver $name has no parasitics in sie_[string tolower $process].spef"
            }
        }
    }
    regexp {Found (\d+) unannotated drivers} $report -> unannotated
    regexp {Found (\d+) partially unannotated drivers} $report -> partial
    if {[info exists unannotated] && [info exists partial] && $listed != $unannotated + $partial} {
        miss "$listed drivers listed, [expr {$unannotated + $partial}] counted in the annotation report"
    }
    note open_outputs_$process $open_outputs

    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
        note period [get_name $clock] [get_property $clock period]
    }

    # With the input delay at 0, a setup constraint at the clock pin is the period less the
    # slack and a hold constraint the negated slack
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        foreach edge {rise fall} {
            foreach side {max min} {
                set seen {}
                foreach end [find_timing_paths -${edge}_from $port -path_delay $side -sort_by_slack \
                                 -group_path_count 1 -endpoint_path_count 1] {
                    set clock [get_full_name [get_property $end endpoint_clock]]
                    if {$clock in $seen} {
                        continue
                    }
                    lappend seen $clock
                    set slack [get_property $end slack]
                    if {$side eq "max"} {
                        set value [expr {[get_property [get_clocks $clock] period] - $slack}]
                    } else {
                        set value [expr {-$slack}]
                    }
                    note input $name $edge $side $clock [$end check_role] $value \
                        [get_full_name [get_property $end endpoint]]
                }
            }
        }
    }

    # Clock to output, late and early
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach side {max min} {
                foreach end [find_timing_paths -${edge}_to $port -path_delay $side -sort_by_slack \
                                 -group_path_count 1 -endpoint_path_count 1] {
                    set clock [get_full_name [get_property $end startpoint_clock]]
                    note output $name $edge $side $clock [expr {[$end data_arrival_time] * 1e12}] \
                        [get_full_name [get_property $end startpoint]]
                }
            }
        }
    }

    # Insertion delay of each clock, from its port to the registers
    report_clock_latency > $::env(CHECK_WORK)/latency_$process.txt
    note latency_report $::env(CHECK_WORK)/latency_$process.txt
}

# ------------------------------------------------------------------
# One mode's SDC on the final netlist
# ------------------------------------------------------------------

if {$part eq "sdc"} {
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $lef_dir/fakeram_256x128.lef
    read_lef $lef_dir/fakeram_256x64.lef

    source flow/view_libraries.tcl
    read_view_libraries SS $::env(CHECK_WORK)/lib
    read_verilog $views/sie.v
    link_design sie

    puts "check_views: reading SDC"
    if {[catch {read_sdc $views/sie_$::env(CHECK_MODE).sdc} message]} {
        miss "read_sdc stopped: $message"
    }
    puts "check_views: SDC read"

    # Only the tied clock pins of spare flops may be listed (flow/check_setup.tcl)
    set setup_report $::env(CHECK_WORK)/check_setup_$::env(CHECK_MODE).txt
    source flow/check_setup.tcl
    set stream [open $setup_report w]
    if {[catch {check_timing_setup} message]} {
        puts $stream $message
    }

    # check_setup.tcl passes an unclocked pin of any spare by its name, so the pin's spare must
    # also be unused by its connections
    source scripts/spare_state.tcl
    utl::redirectStringBegin
    check_setup -verbose
    set report [utl::redirectStringEnd]
    set kind ""
    set unused_pins 0
    foreach line [split $report \n] {
        if {[regexp {^Warning: There (?:is|are) \d+ (.+)\.$} $line -> kind]} {
            continue
        }
        if {[string match "unclocked register/latch pin*" $kind] && [regexp {^  (spare_[^/]+)/\S+$} $line -> name]} {
            set inst [[ord::get_db_block] findInst $name]
            if {$inst ne "NULL" && [unused_spare $inst]} {
                incr unused_pins
            } else {
                puts $stream "unclocked pin [string trim $line] belongs to a spare in use"
            }
        }
    }
    close $stream
    note check_setup $setup_report
    note unclocked_unused_spare_pins $unused_pins
}

note done
close $result
