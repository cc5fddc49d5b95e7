# ------------------------------------------------------------------
# wire_ends.tcl   Patches under short wire ends for the GDS
# ------------------------------------------------------------------

# KLayout's DEF reader joins the first or last segment of a wire run to its neighbour when that
# segment is shorter than half the wire width and its end extension is less than half the width.
# The joined path keeps only its two end extensions, so the extension of the inner point is lost
# where it reaches past the short end (a 3 nm M2 stub with extension 0 loses 6 nm of the wire
# before it). That point gets a patch of its extension square, cut to the rectangle of the segment
# before it, so the patch holds no metal that the wire does not already hold.

# Drawn rectangle of one segment, with half-width extensions where a point has none
proc segment_box {from to half} {
    lassign $from x0 y0 ext0
    lassign $to x1 y1 ext1
    if {$ext0 eq ""} { set ext0 $half }
    if {$ext1 eq ""} { set ext1 $half }
    if {$x0 == $x1} {
        if {$y0 > $y1} { lassign [list $y1 $y0 $ext1 $ext0] y0 y1 ext0 ext1 }
        return [list [expr {$x0 - $half}] [expr {$y0 - $ext0}] [expr {$x1 + $half}] [expr {$y1 + $ext1}]]
    }
    if {$x0 > $x1} { lassign [list $x1 $x0 $ext1 $ext0] x0 x1 ext0 ext1 }
    return [list [expr {$x0 - $ext0}] [expr {$y0 - $half}] [expr {$x1 + $ext1}] [expr {$y1 + $half}]]
}

# Patch at the inner point of a short end segment, or nothing
proc end_patch {outer inner end half} {
    lassign $outer xa ya
    lassign $inner xb yb
    lassign $end xc yc ext
    if {$ext eq ""} { set ext $half }
    set length [expr {abs($xc - $xb) + abs($yc - $yb)}]
    set back [expr {($xb - $xa) * ($xc - $xb) + ($yb - $ya) * ($yc - $yb) < 0}]
    if {$length + $ext >= $half || $back} {
        return {}
    }
    lassign [segment_box $outer $inner $half] left bottom right top
    return [list $xb $yb [expr {max($left, $xb - $half) - $xb}] [expr {max($bottom, $yb - $half) - $yb}] \
                [expr {min($right, $xb + $half) - $xb}] [expr {min($top, $yb + $half) - $yb}]]
}

proc run_patches {layer points half} {
    if {[llength $points] < 3} {
        return {}
    }
    set patches {}
    foreach ends [list [lrange $points end-2 end] [lreverse [lrange $points 0 2]]] {
        set patch [end_patch {*}$ends $half]
        if {$patch ne ""} {
            lappend patches [list $layer {*}$patch]
        }
    }
    return $patches
}

proc patch_wire_ends {block} {
    set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                    $odb::dbWireDecoder_VWIRE]
    set vias [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
    set points_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
    set decoder [odb::dbWireDecoder]
    set encoder [odb::dbWireEncoder]
    set count 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }

        # Runs of points on one layer
        set patches {}
        set layer ""
        set points {}
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op in $starts || $op in $vias || $op == $odb::dbWireDecoder_RECT} {
                if {$layer ne ""} {
                    lappend patches {*}[run_patches $layer $points $half]
                }
                set last [lrange [lindex $points end] 0 1]
                set points {}
                if {[llength $last]} {
                    set points [list $last]
                }
            }
            if {$op in $starts} {
                set layer [$decoder getLayer]
                set rule ""
                set half [expr {[$layer getWidth] / 2}]
                # A branch starts at its junction, a shorted or virtual one at its first point
                set points {}
                if {$op == $odb::dbWireDecoder_JUNCTION} {
                    set points [list [$decoder getPoint]]
                }
            } elseif {$op == $odb::dbWireDecoder_RULE} {
                set rule [[$decoder getRule] getNonDefaultRule]
                set half [expr {[[$decoder getRule] getWidth] / 2}]
            } elseif {$op in $vias} {
                set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
                set width [$layer getWidth]
                if {$rule ne "" && [$rule getLayerRule $layer] ne "NULL"} {
                    set width [[$rule getLayerRule $layer] getWidth]
                }
                set half [expr {$width / 2}]
            } elseif {$op in $points_ops} {
                set point [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
                if {[llength $points] && [lrange [lindex $points end] 0 1] eq [lrange $point 0 1]} {
                    lset points end $point
                } else {
                    lappend points $point
                }
            }
        }
        if {$layer ne ""} {
            lappend patches {*}[run_patches $layer $points $half]
        }

        # Patches appended as paths of their own
        if {![llength $patches]} {
            continue
        }
        $encoder append $wire
        foreach patch $patches {
            lassign $patch layer x y left bottom right top
            $encoder newPath $layer ROUTED
            $encoder addPoint $x $y
            $encoder addRect $left $bottom $right $top
            incr count
        }
        $encoder end
    }
    return $count
}
