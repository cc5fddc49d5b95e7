# ------------------------------------------------------------------
# sie_shift.sdc   Scan shift mode timing constraints
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk_core   -period 5000 [get_ports clk_core]
create_clock -name clk_fabric -period 5000 [get_ports clk_fabric]

set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_fabric]
set_clock_uncertainty -hold  8  [get_clocks clk_fabric]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift is on throughout this mode
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM abstracts have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]

# ------------------------------------------------------------------
# clk_core: ingress, reset and scan chains 0 to 10
# ------------------------------------------------------------------

set core_clock [at_mean_arrival clk_core]

set core_inputs  [get_ports {in_valid in_data[*] rst_core_n
                              scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                              scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_outputs [get_ports {in_ready
                              scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                              scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay  {*}$core_clock -max 2000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# ------------------------------------------------------------------
# clk_fabric: egress, reset and scan chain 11
# ------------------------------------------------------------------

set fabric_clock [at_mean_arrival clk_fabric]

set fabric_inputs  [get_ports {eg_ready rst_fabric_n scan_in[11]}]
set fabric_outputs [get_ports {eg_valid eg_last eg_data[*] scan_out[11]}]
set_input_delay  {*}$fabric_clock -max 2000 $fabric_inputs
set_input_delay  {*}$fabric_clock -min 0    $fabric_inputs
set_output_delay {*}$fabric_clock -max 2000 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0    $fabric_outputs

# ------------------------------------------------------------------
# Crossings between clk_core and clk_fabric
# ------------------------------------------------------------------

# Core to fabric (FIFO words, write pointer, reset flag): bounded to one core period
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Core to fabric: no hold check, the synchronized pointers keep a FIFO word stable while it is read
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Fabric to core (read pointer, reset acknowledge): bounded to one core period
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Fabric to core: no hold check, only sie_sync flops receive this crossing
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
