# ------------------------------------------------------------------
# metal_eco_prep.tcl   Development stand-in start with one spare cluster
# ------------------------------------------------------------------

# Development stand-in only. Release 1.1 has no spare cells, so this script puts one
# small cluster over filler in the Cholesky tile, after routing. A release build places its
# spares after global placement and routes them with the block. No result from this stand-in is
# a result of the block.

set build $::env(ECO_BUILD)
puts "metal_eco_prep: development stand-in start, not a release database"

read_db $::env(ECO_RELEASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cluster contents: name, master. The two inverters and the buffer take the low tie.
set cluster spare_c99
set spare_cells {
    tielo  TIELOx1_ASAP7_75t_R
    inv1   INVx1_ASAP7_75t_R
    inv2   INVx1_ASAP7_75t_R
    buf2   BUFx2_ASAP7_75t_R
}
set width 0
foreach {kind master_name} $spare_cells {
    incr width [[[ord::get_db] findMaster $master_name] getWidth]
}

# ------------------------------------------------------------------
# Filler runs and the tile around them
# ------------------------------------------------------------------

set bin [expr {5 * $dbu}]
array set logic_cells {}
array set tile_cells {}
array set fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    if {[$master getType] eq "CORE_SPACER"} {
        lappend fillers($y) [list $x [$master getWidth] $inst]
        continue
    }
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set key "[expr {$x / $bin}],[expr {$y / $bin}]"
    incr logic_cells($key) 0
    incr tile_cells($key) 0
    incr logic_cells($key)
    if {[string match u_chol_tile/* [$inst getName]]} {
        incr tile_cells($key)
    }
}

# Runs of abutting fillers long enough for the cluster, where the tile holds 95% of the logic
# within 7.5 um; the densest such place is taken, so that the routing above it is busy
set best {}
foreach y [array names fillers] {
    set run {}
    set sorted [lsort -integer -index 0 $fillers($y)]
    lappend sorted [list [expr {[lindex $sorted end 0] + 1000 * $dbu}] 0 end]
    foreach filler $sorted {
        lassign $filler x filler_width
        if {[llength $run] && $x != [lindex $run end 0] + [lindex $run end 1]} {
            set start [lindex $run 0 0]
            set length [expr {[lindex $run end 0] + [lindex $run end 1] - $start}]
            if {$length >= $width} {
                set logic 0
                set tile 0
                for {set i -1} {$i <= 1} {incr i} {
                    for {set j -1} {$j <= 1} {incr j} {
                        set key "[expr {$start / $bin + $i}],[expr {$y / $bin + $j}]"
                        if {[info exists logic_cells($key)]} {
                            incr logic $logic_cells($key)
                            incr tile $tile_cells($key)
                        }
                    }
                }
                set share [expr {$logic > 0 ? double($tile) / $logic : 0}]
                if {$share >= 0.95 && ($best eq "" || $logic > [lindex $best 0])} {
                    set best [list $logic $share $length $start $y $run]
                }
            }
            set run {}
        }
        if {[lindex $filler 2] ne "end"} {
            lappend run $filler
        }
    }
}
if {$best eq ""} {
    error "metal_eco_prep: no filler run of [expr {double($width) / $dbu}] um in the tile"
}
lassign $best logic share length x0 y0 run
puts [format "metal_eco_prep: %.3f um of filler at (%.3f, %.3f), %d cells nearby, %.0f%% of them in the tile" \
    [expr {double($length) / $dbu}] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] $logic [expr {100 * $share}]]

# ------------------------------------------------------------------
# Cluster over the filler
# ------------------------------------------------------------------

set orient [[lindex $run 0 2] getOrient]
set removed 0
foreach filler $run {
    lassign $filler x filler_width inst
    if {$x < $x0 + $width} {
        odb::dbInst_destroy $inst
        incr removed
    }
}

set tie [odb::dbNet_create $block ${cluster}_lo]
set spares {}
set x $x0
foreach {kind master_name} $spare_cells {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${cluster}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y0
    $inst setPlacementStatus LOCKED
    incr x [$master getWidth]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set direction [[$iterm getMTerm] getIoType]
        if {$direction eq "INPUT" || $kind eq "tielo"} {
            $iterm connect $tie
        }
    }
    lappend spares $inst
}

# The rest of the freed span gets filler again
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
puts "metal_eco_prep: $removed fillers removed, [llength $spares] spare cells placed"

# global_connect skips dont_touch instances (ODB-0383), so the supplies are joined first
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "metal_eco_prep: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
    $inst setDoNotTouch 1
}
$tie setDoNotTouch 1

# ------------------------------------------------------------------
# Files for the router session
# ------------------------------------------------------------------

# The tie net is routed by the stage's own router session (flow/metal_eco_route.tcl), with the
# rest of the wiring held
set stage $build/dev_standin
set nets [open ${stage}_nets.txt w]
puts $nets [$tie getName]
close $nets

write_db ${stage}_patched.odb
write_def ${stage}_patched.def
