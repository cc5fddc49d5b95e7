# ------------------------------------------------------------------
# metal_eco_route.tcl   Changed nets routed around held wiring
# ------------------------------------------------------------------

# A second detailed_route on the whole routed block starts pin access on every net and did not
# converge (run 019: 1,932 violations, then about 1,850 from iteration 4 to 64). In this scratch
# session every other net becomes special, with its wires and vias as special shapes, so that the
# router takes them as fixed metal and routes the changed nets alone. The session reads the DEF,
# since these steps on the .odb crashed (the sign-off command's closing notes, section "ECOs").
# Nothing of this session is written but the routed DEF.

set build $::env(ECO_BUILD)
set stage $build/$::env(ECO_STAGE)
set asap7 $::env(FLOW_HOME)/platforms/asap7

read_lef $asap7/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $asap7/lef/fakeram_256x128.lef
read_lef $asap7/lef/fakeram_256x64.lef
read_def ${stage}_patched.def

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

array set changed {}
set file [open ${stage}_nets.txt]
set names [split [string trim [read $file]] "\n"]
close $file
foreach name $names {
    if {[$block findNet $name] eq "NULL"} {
        error "metal_eco_route: changed net $name is not in the DEF"
    }
    set changed($name) 1
}

# Fault for the wire comparison (make metal-eco-fault): ECO_FAULT=1 also routes again the output
# net of the cell nearest to the first changed net's driver, and the comparison must name it
if {[info exists ::env(ECO_FAULT)] && $::env(ECO_FAULT) eq "1"} {
    set first [$block findNet [lindex $names 0]]
    foreach iterm [$first getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x0 y0
        }
    }
    set nearest {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$nearest ne "" && $distance >= [lindex $nearest 0]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isSpecial] &&
                ![info exists changed([$net getName])] && [llength [$net getITerms]] > 2} {
                set nearest [list $distance $net]
            }
        }
    }
    set fault [lindex $nearest 1]
    odb::dbWire_destroy [$fault getWire]
    set changed([$fault getName]) 1
    puts "metal_eco_route: fault, [$fault getName] routed again as well"
}

# ------------------------------------------------------------------
# Held wiring
# ------------------------------------------------------------------

# The path iterator gives each segment's drawn box, extensions and non-default widths included,
# but skips the patch rectangles. The decoder gives a patch's layer and the point that it is
# relative to, but its offsets only through reference arguments, which Tcl cannot pass. They are
# read from the wire's own operands (opcode 14, then three operands).
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]

proc hold {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $::paths begin $wire
        while {[$::paths getNextPath $::path]} {
            while {[$::paths getNextShape $::piece]} {
                set shape [$::piece cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
            }
        }

        # Patches
        set patches {}
        $::decoder begin $wire
        while {[set op [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
                $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
                set layer [$::decoder getLayer]
            } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
                set via [expr {$op == $odb::dbWireDecoder_VIA ? [$::decoder getVia] : [$::decoder getTechVia]}]
                set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
            } elseif {$op == $odb::dbWireDecoder_POINT} {
                lassign [$::decoder getPoint] x y
            } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$::decoder getPoint_ext] x y
            } elseif {$op == $odb::dbWireDecoder_RECT} {
                lappend patches [list $layer $x $y]
            }
        }
        if {[llength $patches]} {
            set offsets {}
            set length [$wire length]
            for {set i 0} {$i < $length} {incr i} {
                if {([$wire getOpcode $i] & 31) == 14} {
                    lappend offsets [lmap j {0 1 2 3} {$wire getData [expr {$i + $j}]}]
                }
            }
            if {[llength $offsets] != [llength $patches]} {
                error "metal_eco_route: [$net getName] has [llength $patches] patches and [llength $offsets] operand sets"
            }
            foreach patch $patches offset $offsets {
                lassign $patch layer x y
                lassign $offset left bottom right top
                odb::dbSBox_create $swire $layer [expr {$x + $left}] [expr {$y + $bottom}] \
                    [expr {$x + $right}] [expr {$y + $top}] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

# Every net but the changed ones and the supplies
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists changed([$net getName])]} {
        continue
    }
    hold $net
    incr held
}
puts "metal_eco_route: $held nets held, [array size changed] to route"

# Keep-outs from the router's checker on an earlier round (flow/metal_eco_check.tcl): an
# obstruction on the marker's layer, one pitch round the marker, so that the changed net keeps
# its distance from the held wire there. Obstructions stay in this session: only the routed nets'
# wiring leaves it.
set keepouts 0
if {[file exists ${stage}_keepout.txt]} {
    set file [open ${stage}_keepout.txt]
    foreach line [split [string trim [read $file]] "\n"] {
        lassign $line name x1 y1 x2 y2
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL" || ![string is integer -strict $y2]} {
            error "metal_eco_route: keep-out line not read: $line"
        }
        odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
        incr keepouts
    }
    close $file
}
puts "metal_eco_route: $keepouts keep-outs"

# ------------------------------------------------------------------
# Global and detailed routing of the changed nets
# ------------------------------------------------------------------

global_route -allow_congestion -verbose

# A routing call on a routed database can stop with DRT-1231, a pin without an access point
# (flow/eco.tcl, run 015). A named pin on a held net releases that net, and the call runs again.
# That net is then routed anew, so the wire comparison fails and names it. The error reaches Tcl
# as its code alone, so the router's output is kept to read the pins.
for {set attempt 1} {1} {incr attempt} {
    set output ""
    set failed [catch {
        tee -variable output [list detailed_route -output_drc ${stage}_route_drc.rpt -or_seed 1 -verbose 1 \
            -droute_end_iter 24]
    } message]
    if {!$failed} {
        break
    }
    if {$attempt >= 3 || ![string match "*DRT-1231*" $message]} {
        error "metal_eco_route: detailed_route stopped: $message"
    }
    set again 0
    foreach {all term} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
        set cut [string last / $term]
        set inst [$block findInst [string map {\\ {}} [string range $term 0 [expr {$cut - 1}]]]]
        if {$inst eq "NULL"} {
            error "metal_eco_route: DRT-1231 names $term, which is not in the database"
        }
        set iterm [$inst findITerm [string range $term [expr {$cut + 1}] end]]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            foreach swire [$net getSWires] {
                odb::dbSWire_destroy $swire
            }
            $net clearSpecial
            set changed([$net getName]) 1
            incr again
        }
    }
    puts "metal_eco_route: DRT-1231 on attempt $attempt, $again held nets released"
    if {$again == 0} {
        error "metal_eco_route: detailed_route stopped with DRT-1231 and no held net to release"
    }
    global_route -allow_congestion -verbose
}

# Violations and opens
set markers 0
# A violation against a keep-out alone (an end-of-line rule at the obstruction, run 028) does not
# exist in the result, where the keep-out is gone; it is listed, and the round's check judges the
# spliced wiring
set against_keepouts 0
set report [open ${stage}_route_drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        set type [string trim $line]
        gets $report sources
        if {[string match "*obstruction:*" $sources]} {
            incr against_keepouts
            gets $report box
            puts "metal_eco_route: against a keep-out: $type [string trim $sources] [string trim $box]"
        } else {
            incr markers
        }
    }
}
close $report
puts "metal_eco_route: $markers router violations, $against_keepouts against keep-outs only"

set open_nets {}
foreach name [array names changed] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend open_nets $name
    }
}
if {[llength $open_nets] > 0} {
    error "metal_eco_route: nets left unrouted: $open_nets"
}
# A violation left before the last round goes on to the round's check, whose markers on changed
# nets become keep-outs for the next round (run 029: a short against held wiring next to an M3
# keep-out); after the last round it fails the stage
if {$markers > 0} {
    write_def ${stage}_routed_unconverged.def
    if {[info exists ::env(ECO_LAST_ROUND)] && $::env(ECO_LAST_ROUND) == 0} {
        puts "metal_eco_route: $markers router violations are left to the round's check"
    } else {
        error "metal_eco_route: $markers router violations are left"
    }
}

# KLayout drops the end of a wire run under a short end segment (flow/wire_ends.tcl). Only the
# routed nets have regular wires in this session, so only they get patches.
source flow/wire_ends.tcl
puts "metal_eco_route: [patch_wire_ends $block] short wire ends patched"

# Routed nets and their DEF
set file [open ${stage}_routed_nets.txt w]
puts $file [join [lsort [array names changed]] "\n"]
close $file
write_def ${stage}_routed.def
