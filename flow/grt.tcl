# ------------------------------------------------------------------
# grt.tcl   Global routing, repair on its parasitics
# ------------------------------------------------------------------

set build $::env(FLOW_BUILD)

read_db $build/4_cts.odb
source flow/setup.tcl
source flow/timing_order.tcl

# The clocks alone until the global routes give parasitics; the constraints follow them
# (flow/timing_order.tcl)
read_sdc_clocks constraints/sie_func.sdc
set_propagated_clock [all_clocks]

source flow/sram_clocks.tcl

# Signals on M2 to M7, clocks on M4 to M7 (spec 10.1). With the stock adjustment of 0.25 on
# every layer, M2 carried 40% of its capacity and M5 to M7 under 16%, and the router's pass left
# most of its violations on M2 (run 014). M2 and M3 keep more room for pin access, which moved
# a fifth of the M2 demand up to M4 and M5 in a trial on run 015's tree, with no overflow.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4

# The column store still overflows M2 and M4 locally (run 009). The routes are kept with their
# overflow, so that detailed routing and sign-off show what it costs.
pin_access
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $build/5_1_congestion.rpt -verbose

# ------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------

estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/sie_func.sdc
set_propagated_clock [all_clocks]

# Slew is repaired with a margin of 35% and capacitance with 20%. Run 014 repaired to the Liberty
# limit on these estimates, and sign-off then read 49 to 70 pins a corner over 0.32 ns on the
# extracted block, up to 0.45 ns. Run 019 repaired with 20%: its worst routed slew, 0.318 ns at
# FF, lay on an 82-load net of the tile (u_chol_tile/net4713, one BUFx10 driving a row of AND3
# gates 37 um long), estimated here at 0.222 ns. Routed slew over 0.25 ns came out up to 1.46
# times this stage's estimate (run 021), so 0.304 ns routed (5% under the limit) needs 0.208 ns
# here, 35% under the limit.
set slew_margin 35
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_1_congestion_repair.rpt

# Shift paths get hold repair too, so the scan enable is left free here
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
# Setup keeps the margin of run 013, where routed setup read 53 ps below this stage's estimate.
# Hold margins from run 021 (flow/timing_order.tcl): register-to-register paths lost up to 4.4 ps
# at the 99th percentile from this estimate to the extracted routing, so they keep 12 ps (a
# uniform 20 ps put 8,999 endpoints into repair in run 014, which had not finished after 30
# minutes). Paths from the scan inputs to the chain heads lost up to 15.9 ps and SRAM inputs up
# to 26.1 ps: they keep 21 and 31 ps, their loss and 5 ps more.
set hold_margin 12
set head_hold_margin 21
set sram_hold_margin 31
repair_timing -setup -setup_margin 50 -max_utilization 80
apply_hold_margins $hold_margin $head_hold_margin $sram_hold_margin
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
# Setup repair clones gates and hold repair adds buffers after the first repair_design, so the
# nets they drive are repaired again, with the same margin
repair_design -slew_margin $slew_margin -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_1_congestion_timing.rpt
set_case_analysis 0 [get_ports scan_en]

check_placement -verbose

# ASAP7 has no antenna rules; the check runs so that its result stands in the log
check_antennas

write_guides $build/5_1_route.guide
write_db $build/5_1_grt.odb

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

clear_hold_margins
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
puts "grt: worst slack with the scan enable free"
report_worst_slack -max
report_worst_slack -min
set_case_analysis 0 [get_ports scan_en]
report_check_types -max_slew -max_capacitance -scenes slow -digits 4
report_check_types -max_slew -max_capacitance -scenes fast -digits 4
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "hold*" [$inst getName]]} {
        incr hold_buffers
    }
}
puts "grt: $hold_buffers hold buffers"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -format full_clock_expanded
report_checks -path_delay min -scenes fast -format full_clock_expanded
report_tns
report_design_area
