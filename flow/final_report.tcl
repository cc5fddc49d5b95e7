# ------------------------------------------------------------------
# final_report.tcl   Timing report of the final database, in sign-off's order
# ------------------------------------------------------------------

# Each corner reads the extracted SPEF, and the SDC comes after it, as in sign-off and the ECO
# (flow/timing_order.tcl). Run 019's final stage read the SDC first and reported +2.75 ps as the
# worst hold at FF where sign-off read +1.1 ps.

set build $::env(FLOW_BUILD)

read_db $build/6_final.odb
source flow/setup.tcl
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/sie_func.sdc

puts "final: worst slack, functional mode"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -scenes slow -digits 4
report_check_types -max_slew -max_capacitance -scenes fast -digits 4
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -format full_clock_expanded
report_checks -path_delay min -scenes fast -format full_clock_expanded
report_design_area
report_cell_usage
