# ------------------------------------------------------------------
# metal_eco.tcl   Metal-only change on the final database
# ------------------------------------------------------------------

set build $::env(ECO_BUILD)
set stage $build/metal_eco

read_db $build/start.odb
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The start's wiring as this writer gives it, for the comparison after routing
write_def $build/start.def

read_spef -corner slow $::env(ECO_START_SPEF)
set ::clock_tree_built 1
read_sdc constraints/sie_func.sdc

# ------------------------------------------------------------------
# Spare inverters
# ------------------------------------------------------------------

# Two inverters of one cluster, inputs on its tie net, outputs open
set spares {}
set clusters {}
foreach name $::env(ECO_SPARES) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "metal_eco: spare $name is not in the start database"
    }
    if {![regexp {^spare_(c[0-9]+)_} $name -> cluster] || ![string match INVx* [[$inst getMaster] getName]]} {
        error "metal_eco: $name ([[$inst getMaster] getName]) is not a spare inverter"
    }
    set tie [[$inst findITerm A] getNet]
    if {$tie eq "NULL" || ![regexp "^spare_${cluster}_(lo|hi)\$" [$tie getName]]} {
        error "metal_eco: input of $name is not on its cluster's tie net"
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
        error "metal_eco: output of $name is in use"
    }
    lappend spares $inst
    lappend clusters $cluster
}
if {[llength $spares] != 2 || [lindex $clusters 0] ne [lindex $clusters 1]} {
    error "metal_eco: ECO_SPARES must name two spare inverters of one cluster"
}
lassign $spares first second

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc distance {from to} {
    return [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / $::dbu}]
}
set cluster_centre [centre $first]

# ------------------------------------------------------------------
# Tile net with setup slack to spare
# ------------------------------------------------------------------

proc setup_slack_through {pin} {
    set slack 1e9
    foreach path [find_timing_paths -path_delay max -scenes slow -through $pin] {
        set slack [expr {min($slack, [sta::time_sta_ui [$path slack]])}]
    }
    return $slack
}

# Driver and loads in the tile, or anywhere for a net given by ECO_NET, on data pins, 5 to 20 um
# from the cluster (Manhattan distance). The pair and its detour lengthen the path, so the net
# needs 100 ps of setup slack at SS.
set net_scope [expr {[info exists ::env(ECO_NET)] && $::env(ECO_NET) ne "" ? "*" : "u_chol_tile/*"}]
set slack_need 100
set nearest 5.0
set farthest 20.0
proc tile_net {net} {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 ||
        [$net getNonDefaultRule] ne "NULL" || [string match spare_* [$net getName]]} {
        return {}
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match $::net_scope [$inst getName]] || [[$inst getMaster] isBlock] ||
            [[$iterm getMTerm] getName] in {CLK SE SI}} {
            return {}
        }
        if {[$iterm isOutputSignal]} {
            lappend driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {[llength $driver] != 1 || [llength $loads] < 1 || [llength $loads] > 4} {
        return {}
    }
    set reach [distance [centre [$driver getInst]] $::cluster_centre]
    if {$reach < $::nearest || $reach > $::farthest} {
        return {}
    }
    foreach load $loads {
        if {[distance [centre [$load getInst]] $::cluster_centre] > $::farthest} {
            return {}
        }
    }
    return [list $reach $driver $loads]
}

if {[info exists ::env(ECO_NET)] && $::env(ECO_NET) ne ""} {
    set candidates [list [$block findNet $::env(ECO_NET)]]
    if {[lindex $candidates 0] eq "NULL"} {
        error "metal_eco: net $::env(ECO_NET) is not in the start database"
    }
} else {
    set candidates [$block getNets]
}
set choices {}
foreach net $candidates {
    set choice [tile_net $net]
    if {$choice ne ""} {
        lappend choices [concat [list $net] $choice]
    }
}

# Nearest first; an untimed net has no path and is never taken
set chosen {}
foreach choice [lsort -real -index 1 $choices] {
    lassign $choice net reach driver loads
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set slack [setup_slack_through $pin]
    if {$slack < 1e9 && $slack >= $slack_need} {
        set chosen $choice
        break
    }
}
if {$chosen eq ""} {
    error "metal_eco: no tile net within $nearest to $farthest um of the cluster has $slack_need ps of setup slack"
}
lassign $chosen net reach driver loads
set net_name [$net getName]
puts [format "metal_eco: net %s, driver %s/%s %.1f um from the cluster, %d loads, setup slack %.1f ps at SS" \
    $net_name [[$driver getInst] getName] [[$driver getMTerm] getName] $reach [llength $loads] $slack]

# ------------------------------------------------------------------
# Netlist edit
# ------------------------------------------------------------------

# Driver -> first inverter -> second inverter -> the net's loads. The tie net keeps its other
# spare inputs and its dont_touch, which is lifted only while its pins change.
set tie [[$first findITerm A] getNet]
$first setDoNotTouch 0
$second setDoNotTouch 0
set tie_flag [$tie isDoNotTouch]
$tie setDoNotTouch 0
[$first findITerm A] disconnect
[$second findITerm A] disconnect
$tie setDoNotTouch $tie_flag

foreach inst $spares {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
        [$inst findITerm Y] disconnect
        odb::dbNet_destroy $output
    }
}

set inverted [odb::dbNet_create $block ${net_name}_eco_inverted]
set restored [odb::dbNet_create $block ${net_name}_eco_restored]
[$first findITerm A] connect $net
[$first findITerm Y] connect $inverted
[$second findITerm A] connect $inverted
[$second findITerm Y] connect $restored
foreach load $loads {
    $load disconnect
    $load connect $restored
}

# The changed nets lose their wires and are routed in the scratch session
foreach changed [list $net $tie] {
    if {[$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
    }
}

foreach inst $spares {
    puts "metal_eco: [$inst getName] ([[$inst getMaster] getName]) A=[[[$inst findITerm A] getNet] getName] Y=[[[$inst findITerm Y] getNet] getName]"
}
puts "metal_eco: tie net [$tie getName] keeps [expr {[llength [$tie getITerms]] - 1}] inputs"

# ------------------------------------------------------------------
# Patched database and DEF
# ------------------------------------------------------------------

set file [open ${stage}_nets.txt w]
puts $file [join [list $net_name [$inverted getName] [$restored getName] [$tie getName]] "\n"]
close $file

write_db ${stage}_patched.odb
write_def ${stage}_patched.def
