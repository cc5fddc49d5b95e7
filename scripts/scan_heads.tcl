# ------------------------------------------------------------------
# scan_heads.tcl   Registers fed by input ports, and the hold path of each scan chain head
# ------------------------------------------------------------------
#
# Run as:
#   HEADS_DB=build/flow/5_2_route.odb HEADS_SPEF=build/flow/5_3_eco.spef HEADS_OUT=port_fed.txt \
#       openroad -threads 4 -no_init -exit scripts/scan_heads.tcl > heads.out
#   python3 scripts/hold_classes.py ... --heads heads.out --def 6_final.def
#
# Writes each data input port with the endpoints that it reaches (HEADS_OUT), and prints the hold
# path at FF from each scan_in port to its chain head, with the pin's place on the die's edge.
# The SPEF comes first and the SDC after it, as in sign-off.

foreach name {HEADS_DB HEADS_SPEF HEADS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "scan_heads: set $name"
    }
}
read_db $::env(HEADS_DB)
source flow/setup.tcl
read_spef -corner slow $::env(HEADS_SPEF)
read_spef -corner fast $::env(HEADS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/sie_func.sdc
unset_case_analysis [get_ports scan_en]

set channel [open $::env(HEADS_OUT) w]
set count 0
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[string match clk_* $name] || $name eq "scan_en"} {
        continue
    }
    foreach path [find_timing_paths -from $port -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
        puts $channel "$name [get_full_name [get_property $path endpoint]]"
        incr count
    }
}
close $channel
if {$count == 0} {
    error "scan_heads: no endpoint reached from an input port"
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set heads 0
foreach bterm [$block getBTerms] {
    set port_name [$bterm getName]
    if {![string match scan_in* $port_name]} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    # Path objects lapse when a report runs, so the endpoints are taken first
    set endpoints {}
    foreach path [find_timing_paths -from [get_ports $port_name] -path_delay min -group_path_count 100 \
                      -endpoint_path_count 1 -scenes fast] {
        lappend endpoints [get_property $path endpoint] [get_property $path slack]
    }
    foreach {endpoint slack} $endpoints {
        report_checks -from [get_ports $port_name] -to $endpoint -path_delay min -scenes fast -format full -digits 2
        puts [format "head %s pin (%.2f,%.2f) -> %s slack %.2f" $port_name \
                  [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
                  [get_full_name $endpoint] $slack]
        incr heads
    }
}
if {$heads != 12} {
    error "scan_heads: $heads chain heads found, 12 expected"
}
