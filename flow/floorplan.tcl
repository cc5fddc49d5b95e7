# ------------------------------------------------------------------
# floorplan.tcl   Outline, macros, pins and taps of sie
# ------------------------------------------------------------------

set build $::env(FLOW_BUILD)

read_db $build/1_synth.odb
source flow/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Flops are counted at the size of their scan twins, which replace them at the end of this stage
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# The outline was sized at RTL freeze for 54% utilization at an aspect ratio of 1.5, and stays
# fixed since, so that a later netlist cannot move it
set core_margin  2.16
set core_width   249.75
set core_height  166.59
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site asap7sc7p5t

source $platform_dir/openRoad/make_tracks.tcl

puts [format "outline: core %.2f x %.2f um, cells %.0f um2 with scan, macros %.0f um2" \
    $core_width $core_height $cell_area $macro_area]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

proc find_macros {block pattern} {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    set found {}
    foreach name [lsort $names] {
        lappend found [$block findInst $name]
    }
    return $found
}

set statistics [find_macros $block u_stat*_mem*/*]
set factor     [find_macros $block u_factor_mem/*]
set inverse    [find_macros $block u_inverse_mem/*]
set coef       [find_macros $block u_coef_mem/*]
if {[llength $statistics] != 4 || [llength $factor] != 1 || [llength $inverse] != 1 || [llength $coef] != 1} {
    error "floorplan: expected four statistics SRAMs and one each of FACTOR, INVERSE and COEF"
}

proc width_um {inst dbu} {
    expr {[[$inst getMaster] getWidth] / double($dbu)}
}

proc height_um {inst dbu} {
    expr {[[$inst getMaster] getHeight] / double($dbu)}
}

# The north row holds both statistics banks, FACTOR and INVERSE, west to east. Four channels
# of equal width separate them: the pin channel of each bank, the tile channel east of FACTOR
# and the lane channel east of INVERSE. Backs of neighbouring macros share their halos.
set halo 5.0
set north_row [concat $statistics $factor $inverse]
set row_width 0.0
foreach inst $north_row {
    set row_width [expr {$row_width + [width_um $inst $dbu]}]
}
set channel [expr {($core_width - $row_width - 4 * $halo) / 4}]
if {$channel < 20.0} {
    error [format "floorplan: macro channels of %.1f um, at least 20 are needed" $channel]
}

# Fakeram pins lie on the west edge in R0, so MY turns them east. Macro bottoms sit on a
# 2.16 um grid, where rows (0.27) and M4 tracks (0.048) line up with the pins.
proc place_on_grid {inst x y orientation} {
    set x [expr {0.054 * round($x / 0.054)}]
    set y [expr {2.16 * floor($y / 2.16)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

set north [expr {$core_margin + $core_height}]
set x $core_margin
foreach inst $north_row orientation {MY R0 MY R0 MY MY} gap [list $channel [expr {2 * $halo}] $channel [expr {2 * $halo}] $channel $channel] {
    place_on_grid $inst $x [expr {$north - [height_um $inst $dbu]}] $orientation
    set x [expr {$x + [width_um $inst $dbu] + $gap}]
}

# COEF stands against the east edge, just below the north row, with its pins toward the egress
set coef_x [expr {$core_margin + $core_width - [width_um $coef $dbu]}]
set coef_y [expr {$north - [height_um $inverse $dbu] - $halo - [height_um $coef $dbu]}]
place_on_grid $coef $coef_x $coef_y R0

foreach inst [concat $north_row $coef] {
    $inst setPlacementStatus FIRM
    puts [format "macro %-22s %-4s at %.2f %.2f" [$inst getName] [$inst getOrient] \
        [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

set west_top [expr {[lindex [[lindex $statistics 0] getLocation] 1] / double($dbu) - $halo}]
set_io_pin_constraint -pin_names [port_names {in_*}] -region left:$core_margin-$west_top

set east_top [expr {[lindex [$coef getLocation] 1] / double($dbu) - $halo}]
set_io_pin_constraint -pin_names [port_names {eg_*}] -region right:$core_margin-$east_top

set south_center [expr {$die_width / 2}]
set south_span   [list [expr {$south_center - 20}] [expr {$south_center + 20}]]
set_io_pin_constraint -pin_names [port_names {clk_* rst_* scan_*}] -region bottom:[join $south_span -]

place_pins -hor_layers M4 -ver_layers M5

# ------------------------------------------------------------------
# Taps and ties
# ------------------------------------------------------------------

tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo \
    -halo_width_y $halo

repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# ------------------------------------------------------------------
# Scan flop swap
# ------------------------------------------------------------------

source flow/scan.tcl

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

set instance_area 0.0
set row_cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set instance_area [expr {$instance_area + $area}]
    if {![$master isBlock]} {
        set row_cell_area [expr {$row_cell_area + $area}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
puts [format "utilization %.1f%% of the core, cell density %.1f%% of the rows outside the halos" \
    [expr {100 * $instance_area / ($core_width * $core_height)}] [expr {100 * $row_cell_area / $row_area}]]

write_db $build/2_1_floorplan.odb
