# ------------------------------------------------------------------
# utilization.tcl   Core utilization of a database by the plan's rule
# ------------------------------------------------------------------
#
# openroad -exit scripts/utilization.tcl with UTIL_DB set. Utilization is the area of every
# instance, macros and taps included and filler left out, over the core area. The script also
# gives the area of each kind of instance. It exits 1 on a missing or unplaced database.

if {![info exists ::env(UTIL_DB)] || ![file exists $::env(UTIL_DB)]} {
    puts "utilization: FAIL no database (UTIL_DB)"
    exit 1
}

set db [odb::dbDatabase_create]
odb::read_db $db $::env(UTIL_DB)
set block [[$db getChip] getBlock]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set areas [dict create macro 0.0 tap 0.0 filler 0.0 cell 0.0]
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        dict set areas macro [expr {[dict get $areas macro] + $area}]
    } elseif {[string match "TAPCELL*" [$master getName]]} {
        dict set areas tap [expr {[dict get $areas tap] + $area}]
    } elseif {[$master isFiller] || [string match "FILLER*" [$master getName]]} {
        dict set areas filler [expr {[dict get $areas filler] + $area}]
    } else {
        dict set areas cell [expr {[dict get $areas cell] + $area}]
    }
}

set core_area [expr {double([$core dx]) * [$core dy] / ($units * $units)}]
set used [expr {[dict get $areas macro] + [dict get $areas tap] + [dict get $areas cell]}]
if {$unplaced > 0 || $used <= 0.0} {
    puts "utilization: FAIL $unplaced unplaced instances, used area $used um2"
    exit 1
}

puts [format "core area        %10.1f um2  (%.2f x %.2f um)" $core_area \
          [expr {[$core dx] / double($units)}] [expr {[$core dy] / double($units)}]]
dict for {kind area} $areas {
    puts [format "%-16s %10.1f um2" $kind $area]
}
puts [format "utilization      %10.2f %%" [expr {100.0 * $used / $core_area}]]
