# ------------------------------------------------------------------
# views.tcl   Parasitics and Liberty view of one corner
# ------------------------------------------------------------------

# One corner is loaded in each session. With several loaded, a view can take another corner's
# clock-to-output and hide hold misses at the chip level.
set build   $::env(FLOW_BUILD)
set process $::env(VIEW_CORNER)
set corner  [string tolower $process]
set views   $build/views
set scratch $build/views.work

read_db $build/6_final.odb

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The kit has one set of extraction rules, so the three corners' files hold the same values.
# Via resistance comes from the database, where the platform's setRC.tcl left it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $views/sie_$corner.spef

# ------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------

source flow/view_libraries.tcl
read_view_libraries $process $scratch/lib

# ------------------------------------------------------------------
# Timing model, functional mode
# ------------------------------------------------------------------

# write_timing_model counts a port's driving cell into every arc through it, so the view is
# written from a copy of the SDC without set_driving_cell. The chip's own drivers set the slew.
set source [open constraints/sie_func.sdc]
set sdc_text [read $source]
close $source
file mkdir $scratch
set model_sdc $scratch/sie_model_$corner.sdc
set target [open $model_sdc w]
foreach line [split $sdc_text "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $target $line
    }
}
close $target

set ::clock_tree_built 1
read_sdc $model_sdc
set_input_transition 0 [all_inputs]

read_spef $views/sie_$corner.spef

write_timing_model -library_name sie_$corner -cell_name sie $views/sie_$corner.lib
