# ------------------------------------------------------------------
# final.tcl   Filler, supply connection, final database and netlist
# ------------------------------------------------------------------

set build $::env(FLOW_BUILD)

read_db $build/5_3_eco.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/sie_func.sdc

# Every row is filled, each gap with filler of a neighbour's threshold voltage. Decap cells are
# left out, since placed after routing they can break spacing to the wires beside them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

global_connect

# KLayout drops the end of a wire run under a short end segment, so those ends get patches
source flow/wire_ends.tcl
puts "Patched [patch_wire_ends [ord::get_db_block]] short wire ends"

write_db $build/6_final.odb
write_def $build/6_final.def
# Taps and fillers have no signal pin and stay out of the netlist
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog $build/6_final.v -remove_cells $physical_only
write_sdc -no_timestamp $build/6_final.sdc

# ------------------------------------------------------------------
# Parasitics of the routed block (the kit's one extraction rule set)
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/6_final.spef

# The timing report of the final database runs in a session of its own (flow/final_report.tcl),
# which reads each corner's SPEF and then the SDC, in sign-off's order
