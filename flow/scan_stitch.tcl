# ------------------------------------------------------------------
# scan_stitch.tcl   Twelve scan chains ordered by clock-gate cluster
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
# Spare flops stay off the chains
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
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
# Clock-gate clusters
# ------------------------------------------------------------------

# A scan hop between two copies of a clock gate, or between gated and free-running flops, needs
# hold buffers for the skew between their branches, while a hop within one copy almost never does.
# So every copy that the tree stage will make gets one unbroken run of a chain. The copies come from
# clone_gates.tcl, which splits each gate with more than 40 registers by recursive bisection of its
# clock pins, and the same split is made here with the same limit, pin order and tie breaks. The two
# must be changed together.
set gate_cluster_max 40

proc split_by_median {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_median [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_by_median [lrange $sorted $half end] $limit]]
}

set cluster_of [dict create]
set cluster_count 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            set box [[$iterm getInst] getBBox]
            set x [$box xMin]
            set y [$box yMin]
        }
        lappend points [list [$iterm getInst] $x $y]
    }
    foreach group [split_by_median $points $gate_cluster_max] {
        foreach point $group {
            dict set cluster_of [lindex $point 0] $cluster_count
        }
        incr cluster_count
    }
}

proc flop_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each cluster is {x y count flops}, with x and y the mean of its flop centres
proc make_cluster {flops} {
    set sum_x 0
    set sum_y 0
    foreach inst $flops {
        lassign [flop_centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $flops]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count $flops]
}

# Free-running flops are cut into larger clusters by the same bisection, so that fewer of them
# fall between gate copies. Hops between leaves of the free tree needed few hold buffers.
set free_cluster_max 160

proc domain_clusters {flops cluster_of free_limit} {
    set gated [dict create]
    set free_points {}
    foreach inst $flops {
        if {[dict exists $cluster_of $inst]} {
            dict lappend gated [dict get $cluster_of $inst] $inst
        } else {
            lappend free_points [list $inst {*}[flop_centre $inst]]
        }
    }
    set clusters {}
    dict for {index members} $gated {
        lappend clusters [make_cluster $members]
    }
    if {[llength $free_points] > 0} {
        foreach group [split_by_median $free_points $free_limit] {
            lappend clusters [make_cluster [lmap p $group {lindex $p 0}]]
        }
    }
    return $clusters
}

# ------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------

# Path through one cluster from its southmost to its northmost flop, nearest neighbour then 2-opt
proc cluster_path {flops} {
    set count [llength $flops]
    set xs {}
    set ys {}
    foreach inst $flops {
        lassign [flop_centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set south_to_north [lsort -integer -indices [lmap x $xs y $ys {expr {$y * 1000000 + $x}}]]
    if {$count < 3} {
        return [lmap i $south_to_north {lindex $flops $i}]
    }
    set first [lindex $south_to_north 0]
    set last  [lindex $south_to_north end]

    set path [list $first]
    set left {}
    for {set i 0} {$i < $count} {incr i} {
        if {$i != $first && $i != $last} {
            lappend left $i
        }
    }
    set current $first
    while {[llength $left] > 0} {
        set cx [lindex $xs $current]
        set cy [lindex $ys $current]
        set best 0
        set best_distance inf
        set position 0
        foreach j $left {
            set distance [expr {abs([lindex $xs $j] - $cx) + abs([lindex $ys $j] - $cy)}]
            if {$distance < $best_distance} {
                set best $position
                set best_distance $distance
            }
            incr position
        }
        set current [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend path $current
    }
    lappend path $last

    set improved 1
    while {$improved} {
        set improved 0
        for {set i 1} {$i < $count - 2} {incr i} {
            for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
                set a [lindex $path [expr {$i - 1}]]
                set b [lindex $path $i]
                set c [lindex $path $j]
                set e [lindex $path [expr {$j + 1}]]
                set ax [lindex $xs $a]
                set ay [lindex $ys $a]
                set bx [lindex $xs $b]
                set by [lindex $ys $b]
                set cx [lindex $xs $c]
                set cy [lindex $ys $c]
                set ex [lindex $xs $e]
                set ey [lindex $ys $e]
                if {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $ex) + abs($by - $ey)
                    < abs($ax - $bx) + abs($ay - $by) + abs($cx - $ex) + abs($cy - $ey)} {
                    set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
                    set improved 1
                }
            }
        }
    }
    return [lmap i $path {lindex $flops $i}]
}

# Splits clusters, in their given order, into parts of about equal flop count
proc share_by_count {clusters parts} {
    set total 0
    foreach cluster $clusters {
        incr total [lindex $cluster 2]
    }
    set shares [lrepeat $parts {}]
    set done 0
    foreach cluster $clusters {
        set count [lindex $cluster 2]
        set part [expr {min($parts - 1, (2 * $done + $count) * $parts / (2 * $total))}]
        lset shares $part end+1 $cluster
        incr done $count
    }
    return $shares
}

# Clusters go into equal strips by x, and each strip runs north along its west half and back
# south along its east half, so that the chain cuts fall near the south edge with the scan pins
proc strip_sequence {clusters strips} {
    set sequence {}
    foreach strip [share_by_count [lsort -integer -index 0 $clusters] $strips] {
        lassign [share_by_count $strip 2] west east
        foreach cluster [lsort -integer -index 1 $west] {
            lappend sequence {*}[cluster_path [lindex $cluster 3]]
        }
        foreach cluster [lsort -integer -decreasing -index 1 $east] {
            lappend sequence {*}[lreverse [cluster_path [lindex $cluster 3]]]
        }
    }
    return $sequence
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
set core_clusters [domain_clusters $core_flops $cluster_of $free_cluster_max]
set core_sequence [strip_sequence $core_clusters $core_chain_count]
set total [llength $core_sequence]
for {set strip 0} {$strip < $core_chain_count} {incr strip} {
    set first [expr {$strip * $total / $core_chain_count}]
    set last  [expr {($strip + 1) * $total / $core_chain_count - 1}]
    dict set chains [lindex $chain_of_strip $strip] [lrange $core_sequence $first $last]
}
set fabric_clusters [domain_clusters $fabric_flops $cluster_of $free_cluster_max]
dict set chains 11 [strip_sequence $fabric_clusters 1]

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
