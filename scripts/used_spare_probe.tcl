# ------------------------------------------------------------------
# used_spare_probe.tcl   Database copy with one spare flop in use
# ------------------------------------------------------------------

set fault $::env(PROBE_FAULT)
set out   $::env(PROBE_OUT)
if {$fault ni {taken unchained scan-enable-open clock-tied output-only}} {
    puts "used_spare_probe: FAIL, unknown fault $fault"
    exit 1
}
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
source scripts/spare_state.tcl

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Scan input reached from a net, directly or through buffers and inverters
proc next_scan_input {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return NULL
}

# ------------------------------------------------------------------
# Shortest clk_core chain, the eastmost of equals
# ------------------------------------------------------------------

# The clk_core chains are strips by x, and one more flop on a shortest chain keeps their balance
set chain -1
for {set k 0} {$k < 11} {incr k} {
    set members {}
    set x_sum 0.0
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    while {$net ne "NULL"} {
        set input [next_scan_input $net]
        if {$input eq "NULL"} {
            break
        }
        lappend members [$input getInst]
        set x_sum [expr {$x_sum + [lindex [[$input getInst] getLocation] 0]}]
        set net [[[$input getInst] findITerm QN] getNet]
    }
    set mean_x [expr {$x_sum / max(1, [llength $members])}]
    if {$chain < 0 || [llength $members] < [llength $flops]
            || ([llength $members] == [llength $flops] && $mean_x > $chain_x)} {
        set chain $k
        set flops $members
        set chain_x $mean_x
    }
}
puts "used_spare_probe: chain $chain holds [llength $flops] flops"

# ------------------------------------------------------------------
# Flop to mirror and the spare flop nearest to it
# ------------------------------------------------------------------

# The mirrored flop lies in the east half, like the release 1.3 registers, and its output drives
# the next flop's scan input directly and at least one logic pin
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set mirrored NULL
foreach flop $flops {
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL" || [lindex [$flop getLocation] 0] < $die_middle} {
        continue
    }
    set next_input NULL
    set logic_input NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set next_input $iterm
        } elseif {![[$iterm getInst] isDoNotTouch]} {
            set logic_input $iterm
        }
    }
    if {$next_input ne "NULL" && $logic_input ne "NULL"} {
        set mirrored $flop
        break
    }
}
if {$mirrored eq "NULL"} {
    puts "used_spare_probe: FAIL, no flop of chain $chain in the east drives a scan input and logic"
    exit 1
}

lassign [$mirrored getLocation] mirrored_x mirrored_y
set spare NULL
set best 0
foreach inst [$block getInsts] {
    if {![string match spare_c*_flop0 [$inst getName]] || ![unused_spare $inst]} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $mirrored_x) + abs($y - $mirrored_y)}]
    if {$spare eq "NULL" || $distance < $best} {
        set spare $inst
        set best $distance
    }
}
if {$spare eq "NULL"} {
    puts "used_spare_probe: FAIL, no unused spare flop0 in $::env(PROBE_DB)"
    exit 1
}

# ------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------

# odb refuses to change a dont_touch net, so the tie nets' marks are lifted for the edit
regexp {^spare_(c\d+)_} [$spare getName] -> cluster
set tie_nets [list [$block findNet spare_${cluster}_lo] [$block findNet spare_${cluster}_hi]]
foreach net $tie_nets {
    $net setDoNotTouch 0
}

proc move {iterm net} {
    $iterm disconnect
    if {$net ne "NULL"} {
        $iterm connect $net
    }
}

set chain_net [[$mirrored findITerm QN] getNet]
set output_net [odb::dbNet_create $block probe_[$spare getName]_q]
move [$spare findITerm QN] $output_net
move $logic_input $output_net
if {$fault ne "output-only"} {
    move [$spare findITerm D] [[$mirrored findITerm D] getNet]
}
if {$fault ni {clock-tied output-only}} {
    move [$spare findITerm CLK] [[$mirrored findITerm CLK] getNet]
}

# Between the mirrored flop and the next one on its chain
if {$fault ni {unchained output-only}} {
    move [$spare findITerm SI] $chain_net
    move $next_input $output_net
    if {$fault eq "scan-enable-open"} {
        move [$spare findITerm SE] NULL
    } else {
        move [$spare findITerm SE] [[$mirrored findITerm SE] getNet]
    }
}

foreach net $tie_nets {
    $net setDoNotTouch 1
}

# ------------------------------------------------------------------
# Database, netlist and the spare's name
# ------------------------------------------------------------------

write_db $out.odb
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog $out.v -remove_cells $physical_only

set stream [open $out.txt w]
puts $stream [$spare getName]
close $stream
puts [format "used_spare_probe: %s %s on chain %d beside %s, %.2f um away, drives %s/%s" \
          $fault [$spare getName] $chain [$mirrored getName] [expr {$best / double([$block getDbUnitsPerMicron])}] \
          [[$logic_input getInst] getName] [[$logic_input getMTerm] getName]]
exit 0
