# ------------------------------------------------------------------
# check_floorplan.tcl   Floorplan and scan targets of the placed block
# ------------------------------------------------------------------

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

if {![info exists ::env(FLOORPLAN_DB)] || ![file exists $::env(FLOORPLAN_DB)]} {
    puts "check_floorplan: FAIL, FLOORPLAN_DB must name the database saved after the scan swap"
    exit 1
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set floorplan_block [[$floorplan_db getChip] getBlock]

set failures 0
proc miss {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc um {value} {
    global micron
    return [format %.3f [expr {$value / double($micron)}]]
}

proc physical_only {master} {
    return [regexp {WELLTAP|ENDCAP|SPACER} [$master getType]]
}

proc macros {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# ------------------------------------------------------------------
# Utilization at floorplan
# ------------------------------------------------------------------

# All instance area over core area, macros and scan flops included, as initialize_floorplan counts it
set instance_area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {![physical_only $master]} {
        set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set core [$floorplan_block getCoreArea]
set utilization [expr {100 * $instance_area / (double([$core dx]) * [$core dy])}]
puts [format "utilization      %.2f%%" $utilization]
if {abs($utilization - 54.0) > 1.0} {
    miss [format "utilization %.2f%% is outside 54%% +- 1%%" $utilization]
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "aspect ratio     %.3f (die %s x %s um)" $aspect [um [$die dx]] [um [$die dy]]]
if {abs($aspect - 1.5) > 0.05} {
    miss [format "aspect ratio %.3f is not 1.5 +- 0.05" $aspect]
}

# Fixed at RTL freeze; the outline never grows
set frozen_die  {254.07 170.91}
set frozen_core {2.16 2.16 251.91 168.75}
set core_box [$block getCoreArea]
set die_size  [list [um [$die dx]] [um [$die dy]]]
set core_size [list [um [$core_box xMin]] [um [$core_box yMin]] [um [$core_box xMax]] [um [$core_box yMax]]]
foreach have $die_size want $frozen_die {
    if {abs($have - $want) > 0.001} {
        miss "die $die_size um is not the frozen $frozen_die um"
        break
    }
}
foreach have $core_size want $frozen_core {
    if {abs($have - $want) > 0.001} {
        miss "core $core_size um is not the frozen $frozen_core um"
        break
    }
}

# ------------------------------------------------------------------
# Macros: place, orientation and pin channels
# ------------------------------------------------------------------

set halo     [expr {5 * $micron}]
set channel  [expr {20 * $micron}]
set macros   [macros $block]
puts "macros           [llength $macros]"
if {[llength $macros] != 7} {
    miss "[llength $macros] macros, the plan has seven"
}

foreach inst $macros {
    set name [$inst getName]
    set planned [$floorplan_block findInst $name]
    if {$planned eq "NULL"} {
        miss "macro $name is not in the floorplan database"
        continue
    }
    if {[$inst getOrient] ne [$planned getOrient]} {
        miss "macro $name is [$inst getOrient], the floorplan set [$planned getOrient]"
    }
    if {[$inst getLocation] ne [$planned getLocation]} {
        miss "macro $name moved from ([join [lmap v [$planned getLocation] {um $v}]]) to ([join [lmap v [$inst getLocation] {um $v}]])"
    }
    if {![$inst isFixed]} {
        miss "macro $name is [$inst getPlacementStatus], not fixed"
    }
}

# Side of each macro that carries its signal pins, from the placed pin shapes
proc pin_side {macro} {
    set box [$macro getBBox]
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set distances [dict create \
        west  [expr {$x - [$box xMin]}] \
        east  [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] \
        north [expr {[$box yMax] - $y}]]
    set side west
    dict for {name distance} $distances {
        if {$distance < [dict get $distances $side]} {
            set side $name
        }
    }
    return $side
}

# Pins face a channel of at least 20 um, to the next macro or the core edge
set core [$block getCoreArea]
foreach inst $macros {
    set box  [$inst getBBox]
    set side [pin_side $inst]
    switch -- $side {
        west  { set room [expr {[$box xMin] - [$core xMin]}] }
        east  { set room [expr {[$core xMax] - [$box xMax]}] }
        south { set room [expr {[$box yMin] - [$core yMin]}] }
        north { set room [expr {[$core yMax] - [$box yMax]}] }
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set obox [$other getBBox]
        set overlap_y [expr {[$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]}]
        set overlap_x [expr {[$obox xMax] > [$box xMin] && [$obox xMin] < [$box xMax]}]
        switch -- $side {
            west  { if {$overlap_y && [$obox xMax] <= [$box xMin]} { set room [expr {min($room, [$box xMin] - [$obox xMax])}] } }
            east  { if {$overlap_y && [$obox xMin] >= [$box xMax]} { set room [expr {min($room, [$obox xMin] - [$box xMax])}] } }
            south { if {$overlap_x && [$obox yMax] <= [$box yMin]} { set room [expr {min($room, [$box yMin] - [$obox yMax])}] } }
            north { if {$overlap_x && [$obox yMin] >= [$box yMax]} { set room [expr {min($room, [$obox yMin] - [$box yMax])}] } }
        }
    }
    puts [format "macro            %-26s %-4s pins %-5s channel %7s um" [$inst getName] [$inst getOrient] $side [um $room]]
    if {$room < $channel} {
        miss "pins of [$inst getName] face a channel of [um $room] um, less than 20"
    }
}

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

# Rows keep out of every halo, and so do placed cells once they are legalized
set legalized 1
set row_levels [dict create]
foreach row [$block getRows] {
    dict set row_levels [[$row getBBox] yMin] 1
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isFixed] && ![dict exists $row_levels [[$inst getBBox] yMin]]} {
        set legalized 0
        break
    }
}

foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set rows 0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
            incr rows
        }
    }
    if {$rows > 0} {
        miss "$rows rows reach into the 5 um halo of [$inst getName]"
    }
    set intruders {}
    foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isPlaced] || !($legalized || [$other isFixed])} {
            continue
        }
        set obox [$other getBBox]
        if {[$obox xMin] < $x1 && [$obox xMax] > $x0 && [$obox yMin] < $y1 && [$obox yMax] > $y0} {
            lappend intruders [$other getName]
        }
    }
    if {[llength $intruders] > 0} {
        miss "[llength $intruders] instances inside the 5 um halo of [$inst getName], first [lindex $intruders 0]"
    }
}
puts "keep-outs        5 um halos, [expr {$legalized ? "all cells" : "rows and fixed cells before legalization"}]"

# ------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------

set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    switch -glob -- $name {
        in_*    { set side west }
        eg_*    { set side east }
        clk_*   -
        rst_*   -
        scan_*  { set side south }
        default { continue }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        miss "port $name has no pin"
        incr misplaced
        continue
    }
    set box [[lindex $pins 0] getBBox]
    switch -- $side {
        west  { set on_edge [expr {[$box xMin] <= [$die xMin]}] }
        east  { set on_edge [expr {[$box xMax] >= [$die xMax]}] }
        south { set on_edge [expr {[$box yMin] <= [$die yMin]}] }
    }
    if {!$on_edge} {
        miss "port $name is at ([um [$box xMin]] [um [$box yMin]]), not on the $side edge"
        incr misplaced
    }
}
puts "ports            [llength [$block getBTerms]], $misplaced off their edge"

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set tech      [[ord::get_db] getTech]
set top_layer [[$tech findLayer M7] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top_layer} {
    miss "the block routes up to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
}

set settings 0
foreach file [concat [glob -nocomplain flow/*.tcl] [glob -nocomplain flow/*.mk]] {
    set stream [open $file]
    set line_number 0
    foreach line [split [read $stream] \n] {
        incr line_number
        if {[regexp {^\s*#} $line] || ![regexp {set_routing_layers|ROUTING_LAYER} $line]} {
            continue
        }
        incr settings
        foreach {match level} [regexp -all -inline {\mM(\d+)} $line] {
            if {$level > $top_layer} {
                miss "$file line $line_number routes above M7: [string trim $line]"
            }
        }
    }
    close $stream
}
puts "routing settings $settings lines, none above M7 allowed"

set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} {
                    set via [$wire getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$wire getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top_layer} {
                incr high_shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            if {[$pin_box getTechLayer] ne "NULL" && [[$pin_box getTechLayer] getRoutingLevel] > $top_layer} {
                incr high_shapes
            }
        }
    }
}
if {$high_shapes > 0} {
    miss "$high_shapes power or pin shapes lie above M7"
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Port reached from a pin back through buffers, inverters and clock gates
proc source_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set output [driver $net]
        if {$output eq "NULL"} {
            return ""
        }
        set inst [$output getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL" && [repeater $inst]} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Scan inputs and output ports reached from a net through buffers and inverters
proc scan_sinks {net} {
    set ports {}
    set flops {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend flops $inst
            } elseif {[repeater $inst]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [list $ports $flops]
}

# Unused spares are left out by their connections (scripts/spare_state.tcl); a spare taken by an
# ECO is held to the scan checks like any other flop
source scripts/spare_state.tcl

set scan_flops {}
set unused_spare_flops 0
set taken_spare_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name] && [unused_spare $inst]} {
        incr unused_spare_flops
        continue
    } elseif {[string match SDFH* $master_name]} {
        if {[string match spare_* [$inst getName]]} {
            lappend taken_spare_flops [$inst getName]
        }
        lappend scan_flops $inst
        if {[source_port [$inst findITerm SE]] ne "scan_en"} {
            miss "scan enable of [$inst getName] does not come from scan_en"
        }
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
        miss "[$inst getName] is a $master_name, not a scan flop"
    }
}

set chained [dict create]
set core_lengths {}
for {set k 0} {$k < 12} {incr k} {
    set domain [expr {$k == 11 ? "clk_fabric" : "clk_core"}]
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set net [$scan_in getNet]
    set length 0
    set last NULL
    set ended 0
    while {$net ne "NULL"} {
        lassign [scan_sinks $net] ports flops
        if {"scan_out\[$k\]" in $ports} {
            set ended 1
            break
        }
        if {[llength $flops] != 1} {
            miss "chain $k forks or stops after $length flops ([llength $flops] scan inputs follow)"
            break
        }
        set inst [lindex $flops 0]
        if {[dict exists $chained $inst]} {
            miss "chain $k reaches [$inst getName] a second time"
            break
        }
        dict set chained $inst $k
        if {[source_port [$inst findITerm CLK]] ne $domain} {
            miss "chain $k ($domain) holds [$inst getName], clocked from [source_port [$inst findITerm CLK]]"
        }
        incr length
        set last $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {$ended && $length == 0} {
        miss "chain $k holds no flops"
    } elseif {$ended && [regexp {(^|[./])meta(\\?\[|\$|$)} [$last getName]]} {
        miss "chain $k ends on the synchronizer stage [$last getName]"
    }
    if {!$ended} {
        miss "chain $k does not reach scan_out\[$k\]"
    }
    if {$k < 11} {
        lappend core_lengths $length
    }
    puts [format "chain %-2d         %-10s %5d flops" $k $domain $length]
}

puts [format "spare flops      %d unused and left out, %d taken as registers" $unused_spare_flops [llength $taken_spare_flops]]
foreach name $taken_spare_flops {
    set inst [$block findInst $name]
    if {![dict exists $chained $inst]} {
        miss "taken spare flop $name is on no chain"
    }
}
if {[dict size $chained] != [llength $scan_flops]} {
    miss "[expr {[llength $scan_flops] - [dict size $chained]}] of [llength $scan_flops] scan flops are on no chain"
}
# The release 1.3 change adds registers to the chains of their clock leaves and sets its own bound
# (runs/028_release_1_3.rst, "Plan of the change")
set spread_bound [expr {[info exists ::env(CHAIN_SPREAD)] ? $::env(CHAIN_SPREAD) : 1}]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
puts [format "chain spread     %d flops (bound %d)" $spread $spread_bound]
if {$spread > $spread_bound} {
    miss "clk_core chains differ by $spread flops"
}

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Clusters of the plan in the specification's floorplan chapter
set spare_clusters 88
set spare_cells {
    flop0 SDFHx1_ASAP7_75t_L  flop1 SDFHx1_ASAP7_75t_L  xor2 XOR2x2_ASAP7_75t_R  xnor2 XNOR2x2_ASAP7_75t_R
    ao22 AO22x1_ASAP7_75t_R   aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R   and2 AND2x2_ASAP7_75t_R   or2 OR2x2_ASAP7_75t_R     buf3 BUFx3_ASAP7_75t_R
    buf2 BUFx2_ASAP7_75t_R    inv2 INVx2_ASAP7_75t_R    inv1 INVx1_ASAP7_75t_R    tiehi TIEHIx1_ASAP7_75t_R
    tielo TIELOx1_ASAP7_75t_R
}
set found_spares [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(c\d+)_([a-z0-9]+)$} $name -> cluster kind]} {
        dict set found_spares $cluster $kind [[$inst getMaster] getName]
    } elseif {[string match spare_* $name]} {
        miss "spare $name has no cluster and kind in its name"
    }
}
puts [format "spares           %d clusters, %d planned" [dict size $found_spares] $spare_clusters]
if {[dict size $found_spares] != $spare_clusters} {
    miss "[dict size $found_spares] spare clusters, $spare_clusters planned"
}
dict for {cluster cells} $found_spares {
    foreach {kind master_name} $spare_cells {
        if {![dict exists $cells $kind]} {
            miss "spare cluster $cluster lacks its $kind"
        } elseif {[dict get $cells $kind] ne $master_name} {
            miss "spare ${cluster}_$kind is a [dict get $cells $kind], not a $master_name"
        }
    }
    if {[dict size $cells] != [llength $spare_cells] / 2} {
        miss "spare cluster $cluster holds [dict size $cells] cells, [expr {[llength $spare_cells] / 2}] planned"
    }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures > 0} {
    puts "check_floorplan: FAIL, $failures misses"
    exit 1
}
puts "check_floorplan: PASS"
exit 0
