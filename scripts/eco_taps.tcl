# ------------------------------------------------------------------
# eco_taps.tcl   Slack and driver place of every signal net of a routed database
# ------------------------------------------------------------------

# Run as: TAPS_DB=... TAPS_SPEF=... TAPS_OUT=... openroad -no_init -exit scripts/eco_taps.tcl
# Writes one line a net: name, worst setup slack through its driver at SS in the functional mode
# (ps), and the driver's centre (um). scripts/eco_map.py reads it to choose, among the old nets of
# one function, the one that a change may load. One corner is loaded, as sign-off does.

foreach name {TAPS_DB TAPS_SPEF TAPS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_taps: set $name"
    }
}
read_db $::env(TAPS_DB)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
suppress_message STA 1111
foreach vt {L R SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty [glob $library_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${release}.lib*]
    }
}
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram_256x64.lib
read_spef $::env(TAPS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/sie_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(TAPS_OUT).new w]
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            error "eco_taps: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack]} {
            set slack 1e9
        }
        set box [$inst getBBox]
        puts $out [format "%s\t%.3f\t%.3f\t%.3f" [$net getName] $slack \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        incr count
    }
}
close $out
if {$count < 1000} {
    error "eco_taps: only $count driven nets"
}
file rename -force $::env(TAPS_OUT).new $::env(TAPS_OUT)
puts "eco_taps: $count nets"
