# ------------------------------------------------------------------
# clone_gates.tcl   Split each large clock gate into local copies
# ------------------------------------------------------------------
#
# The tree builder puts every clock gate on one tree and the registers on
# another, then balances the two by delay chains. A gate that drives 2,000
# registers grows a deep subtree of its own, and run 006 left 280 ps of skew
# between such subtrees and the 32-register column-store gates. Here each gate
# with more than gate_cluster_max registers is copied, and its registers are
# split by location into groups of at most gate_cluster_max, each with a copy
# of the gate at its centre. Every copy takes the same clock, enable and test
# enable, so all gated registers sit one gate and a short subtree below the
# gate tree. Sign-off's equivalence check accepts cloned gates.

set gate_cluster_max 40

proc gate_split {points limit} {
    # points: list of {iterm x y}; recursive bisection on the wider axis at the median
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
    return [concat [gate_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [gate_split [lrange $sorted $half end] $limit]]
}

proc gate_centre {group} {
    set sx 0
    set sy 0
    foreach p $group {
        incr sx [lindex $p 1]
        incr sy [lindex $p 2]
    }
    set n [llength $group]
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc clone_clock_gates {limit} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match "ICG*" [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set copies 0
    set split 0
    foreach gate $gates {
        set gclk [$gate findITerm GCLK]
        set net [$gclk getNet]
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
            lappend points [list $iterm $x $y]
        }
        if {[llength $points] <= $limit} {
            continue
        }
        incr split
        set groups [gate_split $points $limit]
        set inputs {}
        foreach pin {CLK ENA SE} {
            lappend inputs $pin [[$gate findITerm $pin] getNet]
        }
        set master [$gate getMaster]
        set index 0
        foreach group $groups {
            lassign [gate_centre $group] cx cy
            if {$index == 0} {
                # The first group keeps the original gate, moved to its centre
                $gate setLocation $cx $cy
                $gate setPlacementStatus PLACED
                incr index
                continue
            }
            set name "[$gate getName]_split$index"
            set copy [odb::dbInst_create $block $master $name]
            foreach {pin pnet} $inputs {
                if {$pnet ne "NULL"} {
                    [$copy findITerm $pin] connect $pnet
                }
            }
            set copy_net [odb::dbNet_create $block "[$net getName]_split$index"]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach p $group {
                set iterm [lindex $p 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation $cx $cy
            $copy setOrient R0
            $copy setPlacementStatus PLACED
            incr copies
            incr index
        }
    }
    puts "clone_gates: [llength $gates] clock gates, $split split, $copies copies added (at most $limit registers each)"
}

clone_clock_gates $gate_cluster_max
