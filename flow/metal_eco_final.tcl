# ------------------------------------------------------------------
# metal_eco_final.tcl   Routed nets into the patched database
# ------------------------------------------------------------------

# The wiring of the routed nets is read from the spliced DEF into the patched database. A whole
# database read from the DEF loses the module hierarchy of the release database, and its own
# SPEF then does not read back (STA-1650 on most nets of the tile), so sign-off's timing would run
# without parasitics.

set build $::env(ECO_BUILD)
set stage $build/$::env(ECO_STAGE)
set out   $build/$::env(ECO_OUT)

read_db ${stage}_patched.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/sie_func.sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------
# Wiring of the routed nets
# ------------------------------------------------------------------

set file [open ${stage}_routed_nets.txt]
array set routed {}
foreach name [split [string trim [read $file]] "\n"] {
    set routed($name) ""
}
close $file

# Statements of the routed nets; DEF escapes the brackets and other marks of a name
set file [open ${stage}_spliced.def]
set name ""
set in_nets 0
while {[gets $file line] >= 0} {
    if {[string match "NETS *" $line]} {
        set in_nets 1
        continue
    }
    if {!$in_nets} {
        continue
    }
    if {[string match "END NETS*" $line]} {
        break
    }
    # A name may hold an escaped mark in the database too (a clock leaf under the tile's gate)
    if {[regexp {^\s*- (\S+)} $line -> def_name]} {
        regsub -all {\\(.)} $def_name {\1} name
        if {[info exists routed($def_name)]} {
            set name $def_name
        } elseif {![info exists routed($name)]} {
            set name ""
        }
    }
    if {$name ne ""} {
        append routed($name) " $line"
    }
}
close $file

# The statement is read as read_def reads it: each NEW starts a path, a star repeats the
# coordinate before, and RECT is a patch relative to the last point
proc encode {net statement} {
    if {![regexp {\+ ROUTED (.*);\s*$} $statement -> wiring]} {
        return 0
    }
    if {[regexp {\+ (NONDEFAULTRULE|SHIELDNET|FIXED|COVER)} $statement]} {
        error "metal_eco_final: [$net getName] has wiring that this stage does not encode"
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $wiring]]
    set layer_next 1
    set x 0
    set y 0
    for {set i 0} {$i < [llength $tokens]} {incr i} {
        set token [lindex $tokens $i]
        if {$layer_next} {
            set layer [$::tech findLayer $token]
            if {$layer eq "NULL"} {
                error "metal_eco_final: unknown layer $token on [$net getName]"
            }
            $encoder newPath $layer ROUTED
            set layer_next 0
        } elseif {$token eq "NEW"} {
            set layer_next 1
        } elseif {$token eq "("} {
            set close [lsearch -start $i $tokens ")"]
            set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
            if {[lindex $values 0] ne "*"} {
                set x [lindex $values 0]
            }
            if {[lindex $values 1] ne "*"} {
                set y [lindex $values 1]
            }
            if {[llength $values] == 3} {
                # The three-argument form takes the extension, as the wrapper offers no other
                $encoder addPoint $x $y [lindex $values 2]
            } else {
                $encoder addPoint $x $y
            }
            set i $close
        } elseif {$token eq "RECT"} {
            lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] left bottom right top
            $encoder addRect $left $bottom $right $top
            set i [expr {$i + 6}]
        } elseif {[set via [$::tech findVia $token]] ne "NULL"} {
            $encoder addTechVia $via
        } elseif {[set via [$::block findVia $token]] ne "NULL"} {
            $encoder addVia $via
        } else {
            error "metal_eco_final: [$net getName] holds $token, which is no layer, via or patch"
        }
    }
    $encoder end
    return 1
}

set wired 0
foreach name [array names routed] {
    set net [$block findNet $name]
    if {$net eq "NULL" || $routed($name) eq ""} {
        error "metal_eco_final: $name is not in both the database and the spliced DEF"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr wired [encode $net $routed($name)]
}
puts "metal_eco_final: wiring of $wired of [array size routed] routed nets read"

write_db $out.odb
write_def $out.def

# Taps and fillers have no signal pin and stay out of the netlist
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
write_sdc -no_timestamp $out.sdc

# ------------------------------------------------------------------
# Parasitics of the routed block (the kit's one extraction rule set)
# ------------------------------------------------------------------

# extract_parasitics drops the router's patches from the database it reads, so it runs after
# the database and the DEF are written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out.spef
