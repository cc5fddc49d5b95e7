# ------------------------------------------------------------------
# metal_eco_check.tcl   Router's checker around the changed nets
# ------------------------------------------------------------------

# In the scratch session of flow/metal_eco_route.tcl the held nets are special wiring, and the
# router's own repair there does not apply every rule between a routed wire and a held one: run
# 025 left one M3 corner-spacing marker (CORNERSPACING CONVEXCORNER 0.02 um) against a held net
# twice, with 0 violations reported by the router. This step reads the stage's result, in which
# every net is a regular net again, and runs the router's checker over a window around the
# changed nets. Each marker that names a changed net becomes a keep-out on its layer for the next
# round of the scratch routing (flow/metal_eco_rounds.sh). It steers the stage only; the trial's
# sign-off judges the routing.
#
# Exit status: 0 with no marker on a changed net, 3 with markers (keep-outs appended), and any
# other status (a Tcl error) when the check cannot run or its report cannot be read.

set build $::env(ECO_BUILD)
set stage $build/$::env(ECO_STAGE)
set out   $build/$::env(ECO_OUT)
set round $::env(ECO_ROUND)

# Window margin around the changed nets, and the keep-out's growth around a marker (one M3 pitch)
set margin  2000
set keepout 36

read_db $out.odb
set block [ord::get_db_block]

set file [open ${stage}_routed_nets.txt]
set names [split [string trim [read $file]] "\n"]
close $file
array set changed {}
foreach name $names {
    set changed($name) 1
}

# ------------------------------------------------------------------
# Window: the changed nets' wiring and pins
# ------------------------------------------------------------------

set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set xs {}
set ys {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal_eco_check: changed net $name is not in $out.odb"
    }
    set wire [$net getWire]
    # A net left with its driver alone (a register input that moved to a new cone) has nothing
    # to route
    if {$wire eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        puts "metal_eco_check: $name has one pin and no wiring"
        continue
    }
    if {$wire eq "NULL"} {
        error "metal_eco_check: changed net $name has no wiring"
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            lappend xs [$shape xMin] [$shape xMax]
            lappend ys [$shape yMin] [$shape yMax]
        }
    }
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
set x1 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
set y1 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
set x2 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
set y2 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
set dbu [$block getDbUnitsPerMicron]
puts [format "metal_eco_check: round %d, window (%.3f %.3f) - (%.3f %.3f) um" $round \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]

set report ${stage}_check_$round.rpt
file delete -force $report
drt::check_drc -output_file $report -box [list $x1 $y1 $x2 $y2]
if {![file exists $report]} {
    error "metal_eco_check: the checker wrote no report"
}

# ------------------------------------------------------------------
# Markers
# ------------------------------------------------------------------

# Each marker is three lines: its type, its sources and its box with the layer
set markers {}
set file [open $report]
set lines [split [string trimright [read $file]] "\n"]
close $file
for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [string trim [lindex $lines $i]]
    if {$line eq ""} {
        continue
    }
    if {![regexp {^violation type: (.+)$} $line -> type] ||
        ![regexp {^srcs:(.*)$} [string trim [lindex $lines [incr i]]] -> sources] ||
        ![regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
              [string trim [lindex $lines [incr i]]] -> bx1 by1 bx2 by2 layer]} {
        error "metal_eco_check: line [expr {$i + 1}] of $report is not read: [lindex $lines $i]"
    }
    lappend markers [list $type [string trim $sources] $bx1 $by1 $bx2 $by2 $layer]
}

set own 0
set keepouts {}
foreach marker $markers {
    lassign $marker type sources bx1 by1 bx2 by2 layer
    set on_changed 0
    foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && [info exists changed([string map {\\ {}} $name])]} {
            set on_changed 1
        }
    }
    set where [format "%s/%s: %s at (%.4f %.4f) - (%.4f %.4f) um" $type $layer $sources $bx1 $by1 $bx2 $by2]
    if {!$on_changed} {
        puts "metal_eco_check: marker on held wiring only (not counted): $where"
        continue
    }
    incr own
    puts "metal_eco_check: marker on a changed net: $where"
    # On M2 a keep-out grown by a pitch covered pin access of the changed nets, and the router
    # then left shorts against it (run 028, round 2), so there the marker's own box is kept out
    set grow [expr {$layer eq "M2" ? 0 : $keepout}]
    lappend keepouts [list $layer \
        [expr {round($bx1 * $dbu) - $grow}] [expr {round($by1 * $dbu) - $grow}] \
        [expr {round($bx2 * $dbu) + $grow}] [expr {round($by2 * $dbu) + $grow}] $round]
}
puts "metal_eco_check: round $round, [llength $markers] markers in the window, $own on changed nets"

if {$own == 0} {
    exit 0
}
set file [open ${stage}_keepout.txt a]
foreach keep $keepouts {
    puts $file $keep
}
close $file
puts "metal_eco_check: [llength $keepouts] keep-outs added to ${stage}_keepout.txt"
exit 3
