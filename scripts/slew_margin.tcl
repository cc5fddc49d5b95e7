# ------------------------------------------------------------------
# slew_margin.tcl   Worst slew of the final database at SS, TT and FF, in one mode
# ------------------------------------------------------------------
#
# Run as:
#   SLEW_DB=build/flow/6_final.odb SLEW_SPEF=build/flow/6_final.spef SLEW_MODE=func \
#   SLEW_BOUND_NS=0.304 openroad -threads 4 -no_init -exit scripts/slew_margin.tcl
#
# The release 1.1 goal keeps the worst slew of every pin at most 0.304 ns, 5% under the limit of
# 0.32 ns, at every corner and in both modes. The sign-off command names the worst pin in the
# text of its electrical items but gives no figure, so this check measures it. Every corner has
# its own Liberty (the kit's SS, TT and FF views at 0.7 V; the SRAMs' typical view at all three)
# and reads the extracted SPEF of the final stage, and the mode's SDC comes after it. The bound is
# set as the maximum transition of the design, which lies under every limit of the libraries, so
# the pin of least slack is the pin of most slew. The check fails on a bound that is missed, on a
# report it can't read, and on a corner without a slew check.

foreach name {SLEW_DB SLEW_SPEF SLEW_MODE SLEW_BOUND_NS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "slew_margin: set $name"
    }
}
set mode $::env(SLEW_MODE)
set bound_ps [expr {$::env(SLEW_BOUND_NS) * 1000.0}]

read_db $::env(SLEW_DB)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir  $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111

define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach vt {L R SL} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            read_liberty -corner $corner [glob $library_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${release}.lib*]
        }
    }
    read_liberty -corner $corner $library_dir/fakeram_256x128.lib
    read_liberty -corner $corner $library_dir/fakeram_256x64.lib
    read_spef -corner $corner $::env(SLEW_SPEF)
}

set ::clock_tree_built 1
read_sdc constraints/sie_$mode.sdc
set_max_transition $bound_ps [current_design]

set failed 0
foreach corner {SS TT FF} {
    utl::redirectStringBegin
    report_check_types -max_slew -scenes $corner -digits 4
    set text [utl::redirectStringEnd]
    set found 0
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit slew slack state]} {
            set found 1
            break
        }
    }
    if {!$found} {
        puts $text
        error "slew_margin: no slew check read at $corner in mode $mode"
    }
    if {abs($limit - $bound_ps) > 0.01} {
        error "slew_margin: the limit at $pin is $limit ps, not the bound of $bound_ps ps"
    }
    set verdict [expr {$slack >= 0 ? "pass" : "FAIL"}]
    puts [format "slew_margin: %s %-5s %s worst %.4f ns at %s (at most %.4f)" \
              $verdict $mode $corner [expr {$slew / 1000.0}] $pin $::env(SLEW_BOUND_NS)]
    if {$slack < 0} {
        set failed 1
    }
}
if {$failed} {
    error "slew_margin: the worst slew in mode $mode is over $::env(SLEW_BOUND_NS) ns"
}
