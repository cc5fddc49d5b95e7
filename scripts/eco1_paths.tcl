# ------------------------------------------------------------------
# eco1_paths.tcl   Setup and hold of the paths that the change made
# ------------------------------------------------------------------

# Run as: PATHS_DB=... PATHS_SPEF=... PATHS_MODE=func|shift PATHS_CORNER=SS|FF
#   PATHS_PINS="inst/pin ..." openroad -no_init -exit scripts/eco1_paths.tcl
# One corner is loaded in a session, as sign-off does. Setup is read at SS and hold at FF; each
# listed pin gets the worst path that ends on it and the worst that starts from its register.

foreach name {PATHS_DB PATHS_SPEF PATHS_MODE PATHS_CORNER PATHS_PINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco1_paths: set $name"
    }
}
set corner $::env(PATHS_CORNER)
set check [expr {$corner eq "FF" ? "min" : "max"}]

read_db $::env(PATHS_DB)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
suppress_message STA 1111
foreach vt {L R SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty [glob $library_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${release}.lib*]
    }
}
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram_256x64.lib
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/sie_$::env(PATHS_MODE).sdc

# Worst slack of the paths that end on a pin, or start at a register's clock pin, from report_checks
proc worst {args} {
    utl::redirectStringBegin
    report_checks -path_delay $::check -format end {*}$args
    set text [utl::redirectStringEnd]
    foreach line [split $text "\n"] {
        if {[regexp {^\S+ \(\S+\)\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
            return [format "%.2f" $slack]
        }
    }
    return "unconstrained"
}

set failed 0
foreach item $::env(PATHS_PINS) {
    if {[get_pins -quiet $item] eq ""} {
        puts "eco1_paths: FAIL pin $item not found"
        set failed 1
        continue
    }
    set inst [file dirname $item]
    set ending [worst -to $item]
    set starting [worst -from $inst/CLK]
    puts [format "eco1_paths: %-5s %-2s %-5s %-24s end %10s ps  start %10s ps" $::env(PATHS_MODE) $::env(PATHS_CORNER) \
        [expr {$::check eq "max" ? "setup" : "hold"}] $item $ending $starting]
}
exit $failed
