# ------------------------------------------------------------------
# clock_report.tcl   Insertion delay and skew of both clock trees
# ------------------------------------------------------------------
#
# openroad -exit scripts/clock_report.tcl with CLOCK_DB, CLOCK_SPEF, CLOCK_CORNER (SS, TT or FF)
# and CLOCK_OUT set. One corner is loaded in each session, so that arrivals are that corner's.
# Reads the routed database with its extracted parasitics, and writes for each clock
# the late insertion delay, with the SDC's derates, at every register and SRAM clock pin
# (min, mean, max) and the skew
# (max - min), by clock-gate branch too. Exits 1 on a missing input, a clock without a built
# tree or a clock with no sinks.

proc fail {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

foreach name {CLOCK_DB CLOCK_SPEF CLOCK_CORNER CLOCK_OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
foreach name {CLOCK_DB CLOCK_SPEF} {
    if {![file exists $::env($name)]} {
        fail "$::env($name) does not exist"
    }
}

read_db $::env(CLOCK_DB)

set process     $::env(CLOCK_CORNER)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
suppress_message STA 1111
foreach vt {L R SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${release}.lib*]
        if {[llength $files] != 1} {
            fail "no $process library for $group $vt"
        }
        read_liberty $files
    }
}
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram_256x64.lib
set ::clock_tree_built 1
read_sdc constraints/sie_func.sdc
read_spef $::env(CLOCK_SPEF)

# ------------------------------------------------------------------
# Clock pins of registers and SRAMs
# ------------------------------------------------------------------

set sinks {}
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {[string match "SDF*" $cell] || [string match "DFF*" $cell] || [string match "fakeram*" $cell]} {
        set pin [get_pins -quiet [get_full_name $inst]/CLK]
        if {$pin eq ""} {
            set pin [get_pins -quiet [get_full_name $inst]/clk]
        }
        if {$pin eq ""} {
            fail "no clock pin on [get_full_name $inst]"
        }
        lappend sinks $pin
    }
}
if {[llength $sinks] == 0} {
    fail "no registers found"
}

# ------------------------------------------------------------------
# Arrivals by clock and corner
# ------------------------------------------------------------------

set out [open $::env(CLOCK_OUT) w]
puts $out [format "%-11s %-6s %-44s %6s %8s %8s %8s %8s" clock corner branch sinks min_ps mean_ps max_ps skew_ps]

set scene $process
foreach clock {clk_core clk_fabric} {
    set branches [dict create]
    set all {}
    foreach pin $sinks {
        set clocks [get_property $pin clocks]
        if {[lsearch -exact [lmap c $clocks {get_name $c}] $clock] < 0} {
            continue
        }
        set value [get_property $pin arrival_max_rise]
        if {$value eq "" || ![string is double $value]} {
            fail "no arrival at [get_full_name $pin]"
        }
        lappend all $value
        set net [get_full_name [get_nets -of_objects $pin]]
        set branch [regsub {^clknet_(leaf_)?([0-9]+_)*([0-9]+__)?(leaf_)?} $net ""]
        set branch [regsub -all {\[[0-9]+\]} $branch {[*]}]
        set branch [regsub {_split[0-9]+$} $branch ""]
        dict lappend branches $branch $value
    }
    if {[llength $all] == 0} {
        fail "$clock has no sinks at $scene"
    }
    set port_loads [llength [get_pins -quiet -of_objects [get_nets $clock] -filter "direction==input"]]
    if {$port_loads > 64} {
        fail "$clock has no built tree: its port drives $port_loads pins"
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$all]] / [llength $all]}]
    puts $out [format "%-11s %-6s %-44s %6d %8.1f %8.1f %8.1f %8.1f" $clock $scene all \
                   [llength $all] $low $mean $high [expr {$high - $low}]]
    dict for {branch values} $branches {
        set blow [tcl::mathfunc::min {*}$values]
        set bhigh [tcl::mathfunc::max {*}$values]
        set bmean [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
        puts $out [format "%-11s %-6s %-44s %6d %8.1f %8.1f %8.1f %8.1f" $clock $scene \
                       [string range $branch 0 43] [llength $values] $blow $bmean $bhigh \
                       [expr {$bhigh - $blow}]]
    }
}
close $out
puts "clock_report: wrote $::env(CLOCK_OUT)"
