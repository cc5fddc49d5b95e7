# ------------------------------------------------------------------
# slice_report.tcl   Sliced registers against their slice regions
# ------------------------------------------------------------------

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set slice_kinds {
    {u_acc_lane\d+}              {product_re sum_re sum_im product_im}
    {u_mult_array[./]u_lane\d+}  {accumulator_re accumulator_im}
    {u_chol_tile}                {column_store}
}

# ------------------------------------------------------------------
# Registers and regions
# ------------------------------------------------------------------

set regions [dict create]
foreach region [$block getRegions] {
    dict set regions [$region getName] [$region getBoundaries]
}

set bits     [dict create]
set expected {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    # Column store entries stand in generate blocks, one 32-bit word an entry
    if {[regexp {^(.*u_chol_tile)[./]g_slot\[(\d+)\]\.g_entry\[(\d+)\]\.column_store(\[\d+\].*)$} $name -> tile slot entry rest]} {
        set name "$tile/column_store\[[expr {16 * $slot + $entry}]\]$rest"
    }
    if {![regexp {^((.*)[./](\w+))(?:\[\d+\])+(?:\$.*)?$} $name -> register unit leaf]} {
        continue
    }
    foreach {unit_pattern leaves} $slice_kinds {
        if {[regexp "(^|\[./\])${unit_pattern}\$" $unit] && $leaf in $leaves && $register ni $expected} {
            lappend expected $register
        }
    }
    if {[dict exists $regions $register]} {
        dict lappend bits $register $inst
    }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

proc inside {inst boxes} {
    set box [$inst getBBox]
    foreach region_box $boxes {
        if {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax] &&
            [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]} {
            return 1
        }
    }
    return 0
}

set failures 0
puts [format "%-44s %6s %7s   %s" register bits inside "region (um)"]
foreach register [lsort -dictionary [dict keys $regions]] {
    if {$register ni $expected} {
        continue
    }
    set boxes [dict get $regions $register]
    set count 0
    set within 0
    set outside {}
    if {[dict exists $bits $register]} {
        foreach inst [dict get $bits $register] {
            incr count
            if {[inside $inst $boxes]} {
                incr within
            } else {
                lappend outside $inst
            }
        }
    }
    set first [lindex $boxes 0]
    puts [format "%-44s %6d %7d   (%.3f %.3f) (%.3f %.3f)" $register $count $within \
        {*}[lmap value [list [$first xMin] [$first yMin] [$first xMax] [$first yMax]] {expr {$value / double($micron)}}]]
    foreach inst $outside {
        set box [$inst getBBox]
        puts [format "    outside: %s at (%.3f %.3f)" [string map {\\ {}} [$inst getName]] \
            [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
    }
    if {$count == 0 || $within < $count} {
        incr failures
    }
}

foreach register [lsort -dictionary $expected] {
    if {![dict exists $regions $register]} {
        puts "no region: $register"
        incr failures
    }
}
if {[llength $expected] == 0} {
    puts "no sliced registers found"
    incr failures
}

if {$failures > 0} {
    puts "slice regions: FAIL, $failures of [llength $expected] registers missed"
    exit 1
}
puts "slice regions: PASS, [llength $expected] registers inside their regions"
exit 0
