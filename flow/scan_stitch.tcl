# ------------------------------------------------------------------
# scan_stitch.tcl   Twelve scan chains ordered by location
# ------------------------------------------------------------------

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------

# Follows the clock net back through buffers, inverters and clock gates to a port
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set core_flops   {}
set fabric_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        utl::error FLW 911 "Scan flop [$inst getName] is not placed."
    }
    set clock [clock_port [$inst findITerm CLK]]
    switch -- $clock {
        clk_core   { lappend core_flops $inst }
        clk_fabric { lappend fabric_flops $inst }
        default    { utl::error FLW 912 "Scan flop [$inst getName] is clocked from no clock port." }
    }
}

# ------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------

# Bands of four rows, crossed alternately west to east and back
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc order_northward {flops band} {
    set keyed {}
    foreach inst $flops {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row_band [expr {$y / $band}]
        set across [expr {$row_band % 2 ? -$x : $x}]
        lappend keyed [list $row_band $across $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Splits flops by x into equal strips, each run north along its west half and back south
proc strip_chains {flops count band} {
    set keyed {}
    foreach inst $flops {
        set box [$inst getBBox]
        lappend keyed [list [expr {[$box xMin] + [$box xMax]}] $inst]
    }
    set by_x {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend by_x [lindex $entry 1]
    }

    set chains {}
    set total [llength $by_x]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last  [expr {($strip + 1) * $total / $count - 1}]
        set middle [expr {($first + $last + 1) / 2}]
        set west [order_northward [lrange $by_x $first [expr {$middle - 1}]] $band]
        set east [order_northward [lrange $by_x $middle $last] $band]
        lappend chains [concat $west [lreverse $east]]
    }
    return $chains
}

# Chains 0 to 10 take the strips in the west-to-east order of their scan_in pins
set core_chain_count 11
set pin_order {}
for {set k 0} {$k < $core_chain_count} {incr k} {
    set pin_box [[$block findBTerm "scan_in\[$k\]"] getBBox]
    lappend pin_order [list [$pin_box xMin] $k]
}
set chain_of_strip {}
foreach entry [lsort -integer -index 0 $pin_order] {
    lappend chain_of_strip [lindex $entry 1]
}

set chains [dict create]
foreach flops [strip_chains $core_flops $core_chain_count $band] k $chain_of_strip {
    dict set chains $k $flops
}
dict set chains 11 [lindex [strip_chains $fabric_flops 1 $band] 0]

# A synchronizer's first stage never ends a chain, so the last other flop takes the end
dict for {k flops} $chains {
    set last_index [expr {[llength $flops] - 1}]
    if {$last_index < 0} {
        utl::error FLW 913 "Scan chain $k has no flops."
    }
    if {![regexp {(^|[./])meta(\\?\[|\$|$)} [[lindex $flops end] getName]]} {
        continue
    }
    for {set i $last_index} {$i >= 0} {incr i -1} {
        if {![regexp {(^|[./])meta(\\?\[|\$|$)} [[lindex $flops $i] getName]]} {
            break
        }
    }
    if {$i < 0} {
        utl::error FLW 914 "Scan chain $k holds only synchronizer first stages."
    }
    set moved [lindex $flops $i]
    dict set chains $k [concat [lreplace $flops $i $i] [list $moved]]
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

dict for {k flops} $chains {
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$k\]"]
        $scan_in connect $net
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
    }

    # scan_out is tied low in the RTL, through the buffers that synthesis gave each port
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    set tied_input NULL
    set tied_net [$scan_out getNet]
    while {1} {
        set driver NULL
        foreach iterm [$tied_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            utl::error FLW 915 "scan_out\[$k\] has no driver to cut."
        }
        set driver_master [[[$driver getInst] getMaster] getName]
        if {[string match TIE* $driver_master]} {
            break
        }
        if {![string match BUF* $driver_master]} {
            utl::error FLW 916 "scan_out\[$k\] is driven by $driver_master, not by a tie cell."
        }
        set tied_input [[$driver getInst] findITerm A]
        set tied_net [$tied_input getNet]
    }
    if {$tied_input eq "NULL"} {
        $scan_out disconnect
        $scan_out connect $net
    } else {
        $tied_input disconnect
        $tied_input connect $net
    }
}

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
}

# ------------------------------------------------------------------
# Chain list
# ------------------------------------------------------------------

# Every SDFH stage inverts (QN only), so scan_out shows scan_in inverted when the length is odd
set stream [open $::env(FLOW_BUILD)/scan_chains.txt w]
dict for {k flops} [lsort -integer -stride 2 -index 0 $chains] {
    set domain [expr {$k == 11 ? "clk_fabric" : "clk_core"}]
    puts $stream "chain $k $domain [llength $flops]"
    foreach inst $flops {
        puts $stream "    [string map {\\ {}} [$inst getName]]"
    }
    utl::info FLW 917 "Scan chain $k: [llength $flops] flops on $domain."
}
close $stream
