# ------------------------------------------------------------------
# spare_probes.tcl   Scan and setup checks against an unprefixed flop
# ------------------------------------------------------------------

read_db $::env(PROBE_DB)
source flow/setup.tcl
read_sdc constraints/sie_func.sdc
source flow/check_setup.tcl
set block [ord::get_db_block]

# Placed database as it is, spares included
check_timing_setup
puts "spare_probes: check_setup passes with the spares"

# Probe flop: a scan flop without the spare prefix, unclocked and on no chain
set probe [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] probe_flop]
$probe setLocation {*}[[$block findInst spare_c00_flop0] getLocation]
$probe setPlacementStatus PLACED
global_connect
write_db $::env(PROBE_OUT)

set failures 0
if {![catch {check_timing_setup} message]} {
    puts "spare_probes: FAIL, check_setup passes with the unclocked probe_flop"
    incr failures
} elseif {![string match *probe_flop* $message]} {
    puts "spare_probes: FAIL, check_setup fails for another reason: $message"
    incr failures
} else {
    puts "spare_probes: check_setup stops on the probe ($message)"
}

utl::redirectStringBegin
set stitched [catch {source flow/scan_stitch.tcl}]
set message [string trim [utl::redirectStringEnd]]
puts $message
if {!$stitched} {
    puts "spare_probes: FAIL, scan_stitch.tcl leaves probe_flop out"
    incr failures
} elseif {![string match *probe_flop* $message]} {
    puts "spare_probes: FAIL, scan_stitch.tcl stops for another reason: $message"
    incr failures
} else {
    puts "spare_probes: scan_stitch.tcl takes the probe and stops"
}

if {$failures > 0} {
    exit 1
}
puts "spare_probes: PASS"
exit 0
