# ------------------------------------------------------------------
# slices.tcl   Bit-ordered slices of the lane and column registers
# ------------------------------------------------------------------

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Sliced registers
# ------------------------------------------------------------------

# Register names keep their instance path, e.g. u_mult_array/u_lane0/accumulator_re[3]$_SDFF_PP0_.
# Column store words are numbered 16 x slot + entry, each of 32 bits ({im, re}).
set slice_kinds {
    accumulator_lane {u_acc_lane\d+}              {product_re sum_re sum_im product_im}  0
    multiply_lane    {u_mult_array[./]u_lane\d+}  {accumulator_re accumulator_im}         0
    column_store     {u_chol_tile}                {column_store}                          0
}

set registers  [dict create]
set separators [dict create]
set units      [dict create accumulator_lane {} multiply_lane {} column_store {}]
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    # Column store entries stand in generate blocks, one 32-bit word an entry. The four slots of
    # an entry are numbered next to each other, since a read selects among them.
    if {[regexp {^(.*u_chol_tile)[./]g_slot\[(\d+)\]\.g_entry\[(\d+)\]\.column_store(\[\d+\].*)$} $name -> tile slot entry rest]} {
        set name "$tile/column_store\[[expr {4 * $entry + $slot}]\]$rest"
    }
    if {![regexp {^(.*)([./])(\w+)((?:\[\d+\])+)(?:\$.*)?$} $name -> unit separator register indices]} {
        continue
    }
    foreach {kind unit_pattern kind_registers word_bits} $slice_kinds {
        if {![regexp "(^|\[./\])${unit_pattern}\$" $unit] || $register ni $kind_registers} {
            continue
        }
        set index_list [regexp -all -inline {\d+} $indices]
        set word [join [lrange $index_list 0 end-1] .]
        set bit  [lindex $index_list end]
        if {$word_bits > 0} {
            set word [string trimleft "$word.[expr {$bit / $word_bits}]" .]
            set bit  [expr {$bit % $word_bits}]
        }
        dict set registers $unit $register $word $bit $inst
        dict set separators $unit $separator
        if {$unit ni [dict get $units $kind]} {
            dict lappend units $kind $unit
        }
    }
}

dict for {kind found} $units {
    if {[llength $found] == 0} {
        utl::error FLW 921 "No [string map {_ { }} $kind] registers found to slice."
    }
    set numbered [lmap unit $found {list [lindex [regexp -inline {\d*$} $unit] 0] $unit}]
    dict set units $kind [lmap entry [lsort -dictionary -index 0 $numbered] {lindex $entry 1}]
}
set accumulator_lanes [dict get $units accumulator_lane]
set multiply_lanes    [dict get $units multiply_lane]
set column_stores     [dict get $units column_store]

# ------------------------------------------------------------------
# Rows and obstacles
# ------------------------------------------------------------------

set site       [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set grid_x     [[[lindex [$block getRows] 0] getBBox] xMin]

set row_segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Macros keep their 5 um halo clear of the slices even where rows run under it
set halo [expr {5 * $micron}]
set obstacles [dict create]
proc add_obstacle {x_min y_min x_max y_max} {
    global obstacles row_height
    for {set y [expr {$y_min - $y_min % $row_height}]} {$y < $y_max} {incr y $row_height} {
        dict lappend obstacles $y [list $x_min $x_max]
    }
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        add_obstacle [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                     [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    } else {
        add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ------------------------------------------------------------------
# Column and unit placement
# ------------------------------------------------------------------

proc column_fits {x y_base height width} {
    global row_segments obstacles row_height
    for {set y $y_base} {$y < $y_base + $height * $row_height} {incr y $row_height} {
        set inside 0
        if {[dict exists $row_segments $y]} {
            foreach segment [dict get $row_segments $y] {
                if {$x >= [lindex $segment 0] && $x + $width <= [lindex $segment 1]} {
                    set inside 1
                }
            }
        }
        if {!$inside} {
            return 0
        }
        if {[dict exists $obstacles $y]} {
            foreach span [dict get $obstacles $y] {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    return 0
                }
            }
        }
    }
    return 1
}

proc snap {value grid origin} {
    return [expr {$origin + round(double($value - $origin) / $grid) * $grid}]
}

# Bit i of the column goes to row i above y_base, shifted at most 5 um to clear tap cells
proc place_column {bits x_target y_base} {
    global row_segments site_width grid_x row_height micron
    set height 0
    set width 0
    dict for {bit inst} $bits {
        set height [expr {max($height, $bit + 1)}]
        set width  [expr {max($width, [[$inst getMaster] getWidth])}]
    }
    set x_target [snap $x_target $site_width $grid_x]
    set steps [expr {2 * (5 * $micron / $site_width)}]
    for {set step 0} {$step <= $steps} {incr step} {
        set x [expr {$x_target + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width}]
        if {[column_fits $x $y_base $height $width]} {
            break
        }
    }
    if {$step > $steps} {
        set name [string map {\\ {}} [[lindex [dict values $bits] 0] getName]]
        utl::error FLW 922 [format "No free column at (%.3f %.3f) um for %s." \
            [expr {double($x_target) / $micron}] [expr {double($y_base) / $micron}] $name]
    }
    dict for {bit inst} $bits {
        set y [expr {$y_base + $bit * $row_height}]
        foreach segment [dict get $row_segments $y] {
            if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
                $inst setOrient [lindex $segment 2]
            }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        add_obstacle $x $y [expr {$x + [[$inst getMaster] getWidth]}] [expr {$y + $row_height}]
    }
}

# Bit i of the word goes i bit pitches right of x_base, moved right past tap cells
proc place_row {bits x_base y pitch} {
    global row_segments site_width row_height
    set x_next $x_base
    foreach bit [lsort -integer [dict keys $bits]] {
        set inst  [dict get $bits $bit]
        set width [[$inst getMaster] getWidth]
        set x [expr {max($x_next, $x_base + $bit * $pitch)}]
        set limit [expr {$x + 5 * $pitch}]
        while {![column_fits $x $y 1 $width]} {
            incr x $site_width
            if {$x > $limit} {
                utl::error FLW 925 [format "No free place in row %.3f um for %s." \
                    [expr {double($y) / [[ord::get_db_block] getDbUnitsPerMicron]}] [string map {\\ {}} [$inst getName]]]
            }
        }
        foreach segment [dict get $row_segments $y] {
            if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
                $inst setOrient [lindex $segment 2]
            }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        add_obstacle $x $y [expr {$x + $width}] [expr {$y + $row_height}]
        set x_next [expr {$x + $width}]
    }
}

# Columns of one unit in the given register order, one column for each word
proc unit_columns {unit order} {
    global registers
    set columns {}
    foreach register $order {
        if {![dict exists $registers $unit $register]} {
            continue
        }
        foreach word [lsort -dictionary [dict keys [dict get $registers $unit $register]]] {
            lappend columns [list $register $word]
        }
    }
    return $columns
}

proc column_height {unit column} {
    global registers
    return [expr {[tcl::mathfunc::max {*}[dict keys [dict get $registers $unit {*}$column]]] + 1}]
}

# Stack words above each other so that the unit is at most width_limit wide
proc unit_stack {unit order pitch width_limit} {
    set columns [llength [unit_columns $unit $order]]
    set across [expr {max(1, ($width_limit - $pitch / 2) / $pitch + 1)}]
    return [expr {($columns + $across - 1) / $across}]
}

proc unit_size {unit order pitch stack} {
    global registers row_height
    set columns [unit_columns $unit $order]
    set height 0
    foreach column $columns {
        set height [expr {max($height, [column_height $unit $column])}]
    }
    set across [expr {([llength $columns] + $stack - 1) / $stack}]
    set first_bits [dict get $registers $unit {*}[lindex $columns 0]]
    set flop_width [[[lindex [dict values $first_bits] 0] getMaster] getWidth]
    return [list [expr {($across - 1) * $pitch + $flop_width}] [expr {$stack * $height * $row_height}]]
}

set slice_boxes [dict create]
proc place_unit {unit order pitch stack x_center y_center} {
    global registers row_height slice_boxes block separators
    lassign [unit_size $unit $order $pitch $stack] width height
    set core    [$block getCoreArea]
    set x_start [expr {max([$core xMin], min([$core xMax] - $width, $x_center - $width / 2))}]
    set y_start [expr {max([$core yMin], min([$core yMax] - $height, $y_center - $height / 2))}]
    set y_start [snap $y_start $row_height [$core yMin]]
    set columns [unit_columns $unit $order]
    set word_rows [expr {$height / $row_height / $stack}]

    set index 0
    foreach column $columns {
        set x [expr {$x_start + ($index / $stack) * $pitch}]
        set y [expr {$y_start + ($stack - 1 - $index % $stack) * $word_rows * $row_height}]
        set bits [dict get $registers $unit {*}$column]
        place_column $bits $x $y
        incr index

        set key "$unit[dict get $separators $unit][lindex $column 0]"
        foreach inst [dict values $bits] {
            set box [$inst getBBox]
            if {[dict exists $slice_boxes $key]} {
                lassign [dict get $slice_boxes $key] x0 y0 x1 y1
                dict set slice_boxes $key [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
            } else {
                dict set slice_boxes $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# Side of a macro that carries its signal pins, from the placed pin shapes
proc pin_side {macro} {
    set box [$macro getBBox]
    set count 0
    set x_sum 0.0
    set y_sum 0.0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set x_sum [expr {$x_sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set y_sum [expr {$y_sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set x [expr {$x_sum / $count}]
    set y [expr {$y_sum / $count}]
    set distances [list \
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

proc find_macro {pattern} {
    global block
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    utl::error FLW 923 "No macro matches $pattern."
}

# Room in front of one side of a macro, up to the core edge or the next macro's halo
proc free_depth {macro side} {
    global block halo
    set box  [$macro getBBox]
    set core [$block getCoreArea]
    switch -- $side {
        west  { set limit [$core xMin] }
        east  { set limit [$core xMax] }
        south { set limit [$core yMin] }
        north { set limit [$core yMax] }
    }
    foreach other [$block getInsts] {
        if {![[$other getMaster] isBlock] || $other eq $macro} {
            continue
        }
        set obox [$other getBBox]
        set beside_x [expr {[$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]}]
        set beside_y [expr {[$obox xMax] > [$box xMin] && [$obox xMin] < [$box xMax]}]
        switch -- $side {
            west  { if {$beside_x && [$obox xMax] <= [$box xMin]} { set limit [expr {max($limit, [$obox xMax] + $halo)}] } }
            east  { if {$beside_x && [$obox xMin] >= [$box xMax]} { set limit [expr {min($limit, [$obox xMin] - $halo)}] } }
            south { if {$beside_y && [$obox yMax] <= [$box yMin]} { set limit [expr {max($limit, [$obox yMax] + $halo)}] } }
            north { if {$beside_y && [$obox yMin] >= [$box yMax]} { set limit [expr {min($limit, [$obox yMin] - $halo)}] } }
        }
    }
    switch -- $side {
        west  { return [expr {[$box xMin] - $limit}] }
        east  { return [expr {$limit - [$box xMax]}] }
        south { return [expr {[$box yMin] - $limit}] }
        north { return [expr {$limit - [$box yMax]}] }
    }
}

# Units side by side along the pin side of a macro, clear of its halo and pin buffers
proc place_facing {macro side units order pitch distance gap width_limit} {
    set box [$macro getBBox]
    set stacks {}
    set sizes  {}
    set along  [expr {-$gap}]
    foreach unit $units {
        set stack [unit_stack $unit $order $pitch $width_limit]
        set size  [unit_size $unit $order $pitch $stack]
        lappend stacks $stack
        lappend sizes $size
        set along [expr {$along + $gap + ($side in {west east} ? [lindex $size 1] : [lindex $size 0])}]
    }

    if {$side in {west east}} {
        set position [expr {([$box yMin] + [$box yMax] + $along) / 2}]
    } else {
        set position [expr {([$box xMin] + [$box xMax] - $along) / 2}]
    }
    foreach unit $units stack $stacks size $sizes {
        lassign $size width height
        switch -- $side {
            west  { place_unit $unit $order $pitch $stack [expr {[$box xMin] - $distance - $width / 2}] [expr {$position - $height / 2}] }
            east  { place_unit $unit $order $pitch $stack [expr {[$box xMax] + $distance + $width / 2}] [expr {$position - $height / 2}] }
            south { place_unit $unit $order $pitch $stack [expr {$position + $width / 2}] [expr {[$box yMin] - $distance - $height / 2}] }
            north { place_unit $unit $order $pitch $stack [expr {$position + $width / 2}] [expr {[$box yMax] + $distance + $height / 2}] }
        }
        if {$side in {west east}} {
            set position [expr {$position - $height - $gap}]
        } else {
            set position [expr {$position + $width + $gap}]
        }
    }
}

# ------------------------------------------------------------------
# Accumulator lanes
# ------------------------------------------------------------------

# The vector register sits midway between the two bank channels, and the
# lanes are spread over the span between those channels on either side of it.
set bank_channels {}
foreach bank {0 1} {
    set west [find_macro "u_stat${bank}_mem0*"]
    set east [find_macro "u_stat${bank}_mem1*"]
    if {[[$west getBBox] xMin] > [[$east getBBox] xMin]} {
        lassign [list $east $west] west east
    }
    lappend bank_channels [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
}
set macro_row_bottom [tcl::mathfunc::min {*}[lmap name {u_stat0_mem0* u_stat0_mem1* u_stat1_mem0* u_stat1_mem1*} {
    [[find_macro $name] getBBox] yMin
}]]

set lane_order {product_re sum_re sum_im product_im}
set lane_pitch [expr {6 * $micron}]
set lane_count [llength $accumulator_lanes]
lassign $bank_channels channel_west channel_east
set k 0
foreach unit $accumulator_lanes {
    lassign [unit_size $unit $lane_order $lane_pitch 1] width height
    set x [expr {$channel_west + ($channel_east - $channel_west) * (2 * $k + 1) / (2 * $lane_count)}]
    set y [expr {$macro_row_bottom - 10 * $micron - $height / 2}]
    place_unit $unit $lane_order $lane_pitch 1 $x $y
    incr k
}

# ------------------------------------------------------------------
# Multiply lanes
# ------------------------------------------------------------------

# Lanes stand 10 um off the macro, which leaves its halo and room for the pins'
# hold buffers. In a narrow channel they move up to the core edge instead.
set distance [expr {10 * $micron}]
set gap      [expr {4 * $micron}]

set inverse      [find_macro "u_inverse_mem*"]
set inverse_side [pin_side $inverse]
set lane_limit   [expr {16 * $micron}]
if {$inverse_side in {west east}} {
    set lane_limit [expr {min($lane_limit, [free_depth $inverse $inverse_side] - $halo - $micron)}]
}
place_facing $inverse $inverse_side $multiply_lanes {accumulator_re accumulator_im} \
    [expr {8 * $micron}] $distance $gap $lane_limit

# ------------------------------------------------------------------
# Column store
# ------------------------------------------------------------------

# The store lies on its side, one word a row and bit i of every word in column i, two free rows
# between words. A read selects a whole slot, and with the bits of a word in columns (run 010)
# its multiplexers lined up along the rows and overflowed M2 and M4. Lying on its side, they
# line up in columns on the emptier vertical layers. With one free row between words, the
# store's 5 um bins held 80 to 89% of cells and up to 19.8 pins per um2 against a block mean of
# 49% and 12.8 at global route, and the router's markers gathered there after its first repair
# iteration (run 017); the second free row takes the flops' share of the store from about 43%
# to 29%. It is centred below the FACTOR pin edge.
set factor     [find_macro "u_factor_mem*"]
set factor_box [$factor getBBox]
set bit_pitch  [expr {round(1.62 * $micron)}]
set word_rows  3
foreach unit $column_stores {
    set words   [unit_columns $unit {column_store}]
    set width   [expr {32 * $bit_pitch}]
    set height  [expr {[llength $words] * $word_rows * $row_height}]
    set core    [$block getCoreArea]
    set x_start [snap [expr {[$factor_box xMax] - $width / 2}] $site_width $grid_x]
    set y_start [snap [expr {[$factor_box yMin] - $distance - $height}] $row_height [$core yMin]]

    # Clear of the neighbouring SRAM's halo, which reaches into the west end of the rows
    set flop_width [[[lindex [dict values [dict get $registers $unit {*}[lindex $words 0]]] 0] getMaster] getWidth]
    while {![column_fits $x_start $y_start [expr {$height / $row_height}] $flop_width]} {
        incr x_start $site_width
    }

    set index 0
    foreach word $words {
        set bits [dict get $registers $unit {*}$word]
        place_row $bits $x_start [expr {$y_start + $index * $word_rows * $row_height}] $bit_pitch
        incr index

        set key "$unit[dict get $separators $unit][lindex $word 0]"
        foreach inst [dict values $bits] {
            set box [$inst getBBox]
            if {[dict exists $slice_boxes $key]} {
                lassign [dict get $slice_boxes $key] x0 y0 x1 y1
                dict set slice_boxes $key [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
            } else {
                dict set slice_boxes $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# ------------------------------------------------------------------
# Slice regions
# ------------------------------------------------------------------

# The regions hold no group and bind no tool. Fixed placement keeps every bit
# inside, and the region report reads the regions back after routing.
foreach region [$block getRegions] {
    if {[dict exists $slice_boxes [$region getName]]} {
        odb::dbRegion_destroy $region
    }
}
dict for {name box} $slice_boxes {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    utl::info FLW 924 [format "Slice %-40s (%.3f %.3f) (%.3f %.3f) um" $name \
        {*}[lmap value $box {expr {$value / double($micron)}}]]
}
