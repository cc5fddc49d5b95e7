# ------------------------------------------------------------------
# grt.tcl   Global routing, repair on its parasitics
# ------------------------------------------------------------------

set build $::env(FLOW_BUILD)

read_db $build/4_cts.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/sie_func.sdc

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

# Slew and capacitance are repaired with a margin of 20%: run 014 repaired to the Liberty
# limit on these estimates, and sign-off then read 49 to 70 pins a corner over 0.32 ns on the
# extracted block, up to 0.45 ns, on repair buffers and clones of the tile
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_1_congestion_repair.rpt

# Shift paths get hold repair too, so the scan enable is left free here
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
# Margins from run 013: routed setup read 53 ps below this stage's estimate, and hold at FF
# 11 ps below it (+6.6 to -4.0 ps on scan inputs). A hold margin of 20 ps put 8,999 endpoints
# into repair, which re-estimates global routes after each buffer and had not finished after
# 30 minutes (run 014), so hold keeps 12 ps.
repair_timing -setup -setup_margin 50 -max_utilization 80
repair_timing -hold -hold_margin 12 -max_utilization 80
# Setup repair clones gates and hold repair adds buffers after the first repair_design, so the
# nets they drive are repaired again, with the same margin
repair_design -slew_margin 20 -cap_margin 20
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

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -format full_clock_expanded
report_checks -path_delay min -scenes fast -format full_clock_expanded
report_tns
report_design_area
