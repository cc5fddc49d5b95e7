# ------------------------------------------------------------------
# spares.tcl   Spare-cell clusters after global placement
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set spare_prefix spare_

# Cluster contents: name, master, tie net of the inputs
set spare_cells {
    flop0  SDFHx1_ASAP7_75t_L   lo
    flop1  SDFHx1_ASAP7_75t_L   lo
    xor2   XOR2x2_ASAP7_75t_R   lo
    xnor2  XNOR2x2_ASAP7_75t_R  lo
    ao22   AO22x1_ASAP7_75t_R   hi
    aoi21  AOI21x1_ASAP7_75t_R  hi
    oai21  OAI21x1_ASAP7_75t_R  hi
    nand2  NAND2x1_ASAP7_75t_R  hi
    nor2   NOR2x1_ASAP7_75t_R   hi
    and2   AND2x2_ASAP7_75t_R   hi
    or2    OR2x2_ASAP7_75t_R    hi
    buf3   BUFx3_ASAP7_75t_R    lo
    buf2   BUFx2_ASAP7_75t_R    lo
    inv2   INVx2_ASAP7_75t_R    lo
    inv1   INVx1_ASAP7_75t_R    lo
    tiehi  TIEHIx1_ASAP7_75t_R  .
    tielo  TIELOx1_ASAP7_75t_R  .
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# ------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------

# The columns stand on the centres of the north row's channels, which lie four pitches apart
proc macro_box {name} {
    set box [[$::block findInst $name] getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set west_channel [expr {([lindex [macro_box u_stat0_mem0/u_ram] 2] + [lindex [macro_box u_stat0_mem1/u_ram] 0]) / 2}]
set middle_channel [expr {([lindex [macro_box u_stat1_mem0/u_ram] 2] + [lindex [macro_box u_stat1_mem1/u_ram] 0]) / 2}]
set pitch [expr {($middle_channel - $west_channel) / 4}]

set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set grid_rows [expr {int(($core_y1 - $core_y0) / $pitch) + 1}]
set grid_y0 [expr {$core_y0 + ($core_y1 - $core_y0 - ($grid_rows - 1) * $pitch) / 2}]
set grid_x0 [expr {$west_channel - floor(($west_channel - $core_x0) / $pitch) * $pitch}]
puts [format "spares: pitch %.3f um, columns from x %.3f, %d rows from y %.3f" $pitch $grid_x0 $grid_rows $grid_y0]

# Keep-out: macros, their 5 um halos and the cluster's own half size
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [macro_box [$inst getName]] x0 y0 x1 y1
        lappend keepouts [list [expr {$x0 - 7.0}] [expr {$y0 - 6.5}] [expr {$x1 + 7.0}] [expr {$y1 + 6.5}]]
    }
}
proc blocked {x y} {
    if {$x < $::core_x0 + 2.0 || $x > $::core_x1 - 2.0 || $y < $::core_y0 + 1.5 || $y > $::core_y1 - 1.5} {
        return 1
    }
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# A grid point in a keep-out moves to the nearest free point up to half a pitch away, or is dropped
proc grid_point {x y} {
    if {![blocked $x $y]} {
        return [list $x $y]
    }
    for {set step 0.27} {$step < $::pitch / 2} {set step [expr {$step + 0.27}]} {
        foreach {dx dy} [list [expr {-$step}] 0 $step 0 0 [expr {-$step}] 0 $step] {
            if {![blocked [expr {$x + $dx}] [expr {$y + $dy}]]} {
                return [list [expr {$x + $dx}] [expr {$y + $dy}]]
            }
        }
    }
    return {}
}
set targets {}
for {set x $grid_x0} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
    for {set row 0} {$row < $grid_rows} {incr row} {
        set point [grid_point $x [expr {$grid_y0 + $row * $pitch}]]
        if {$point ne ""} {
            lappend targets $point
        }
    }
}
puts "spares: [llength $targets] clusters"

# ------------------------------------------------------------------
# Site index
# ------------------------------------------------------------------

# One string a row segment, a character a site: 1 where a cell, a macro halo or a blockage lies.
# Global placement has not legalised the cells, so a site under any cell's box counts as taken.
# The macros cut the north rows into segments, so each row index keeps a list of them.
set first_row  [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set row_y0 [lindex [$first_row getOrigin] 1]
foreach row [$block getRows] {
    set row_y0 [expr {min($row_y0, [lindex [$row getOrigin] 1])}]
}
array set segments {}
array set sites {}
foreach row [$block getRows] {
    set index [expr {([lindex [$row getOrigin] 1] - $row_y0) / $row_height}]
    lappend segments($index) $row
    set sites($row) [string repeat 0 [$row getSiteCount]]
}

proc take {x0 y0 x1 y1} {
    set first_index [expr {max(0, ($y0 - $::row_y0) / $::row_height)}]
    set last_index  [expr {($y1 - 1 - $::row_y0) / $::row_height}]
    for {set index $first_index} {$index <= $last_index} {incr index} {
        if {![info exists ::segments($index)]} {
            continue
        }
        foreach row $::segments($index) {
            set row_x0 [lindex [$row getOrigin] 0]
            set count  [string length $::sites($row)]
            set first  [expr {max(0, ($x0 - $row_x0) / $::site_width)}]
            set last   [expr {min($count - 1, ($x1 - 1 - $row_x0) / $::site_width)}]
            if {$last >= $first} {
                set ::sites($row) [string replace $::sites($row) $first $last [string repeat 1 [expr {$last - $first + 1}]]]
            }
        }
    }
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set halo [expr {round(5.0 * $dbu)}]
        take [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    } else {
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Nearest run of free sites to a point, searched row by row outwards
proc free_place {x y width} {
    set need [expr {($width + $::site_width - 1) / $::site_width}]
    set zeros [string repeat 0 $need]
    set centre [expr {($y - $::row_y0) / $::row_height}]
    set best {}
    for {set offset 0} {$offset < 200} {incr offset} {
        if {$best ne "" && $offset * $::row_height > [lindex $best 0]} {
            break
        }
        foreach index [lsort -unique [list [expr {$centre - $offset}] [expr {$centre + $offset}]]] {
            if {![info exists ::segments($index)]} {
                continue
            }
            foreach row $::segments($index) {
                set row_x0 [lindex [$row getOrigin] 0]
                set row_y  [lindex [$row getOrigin] 1]
                set start  [expr {max(0, ($x - $row_x0) / $::site_width - $need / 2)}]
                set right  [string first $zeros $::sites($row) $start]
                set left   [string last $zeros $::sites($row) [expr {$start + $need - 1}]]
                foreach site [list $right $left] {
                    if {$site < 0} {
                        continue
                    }
                    set cell_x [expr {$row_x0 + $site * $::site_width}]
                    set cost [expr {abs($cell_x + $width / 2 - $x) + abs($row_y + $::row_height / 2 - $y)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $row $site]
                    }
                }
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free sites near ([um $x], [um $y])"
    }
    return [lrange $best 1 2]
}

# ------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------

set cluster 0
set spares {}
foreach target $targets {
    lassign $target x y
    set id [format "c%02d" $cluster]
    set nets(lo) [odb::dbNet_create $block ${spare_prefix}${id}_lo]
    set nets(hi) [odb::dbNet_create $block ${spare_prefix}${id}_hi]
    foreach {kind master_name tie} $spare_cells {
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${spare_prefix}${id}_$kind]
        set width [$master getWidth]
        lassign [free_place [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $width] row site
        set cell_x [expr {[lindex [$row getOrigin] 0] + $site * $site_width}]
        set cell_y [lindex [$row getOrigin] 1]
        $inst setOrient [$row getOrient]
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus LOCKED
        take $cell_x $cell_y [expr {$cell_x + $width}] [expr {$cell_y + $row_height}]

        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set direction [[$iterm getMTerm] getIoType]
            if {$direction eq "INPUT"} {
                $iterm connect $nets($tie)
            } elseif {$kind eq "tiehi" && $direction eq "OUTPUT"} {
                $iterm connect $nets(hi)
            } elseif {$kind eq "tielo" && $direction eq "OUTPUT"} {
                $iterm connect $nets(lo)
            }
        }
        lappend spares $inst
    }
    incr cluster
}

# global_connect skips dont_touch instances (ODB-0383), so the supplies are joined first
global_connect
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "spares: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# Gates and ties are dont_touch. A dont_touch flop stops the tree builder (ODB-0370), so the flops
# stay free and are kept out of repair by their tied pins and open output, which give them no
# timing arc, and by the locked place.
foreach inst $spares {
    if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match ${spare_prefix}* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "spares: [llength $spares] cells in $cluster clusters"
