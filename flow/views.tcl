# ------------------------------------------------------------------
# views.tcl   Abstract LEF and one Liberty view of the block
# ------------------------------------------------------------------

# One corner is loaded in each session. With several loaded, a view can take another corner's
# clock-to-output and hide hold misses at the chip level.
set build   $::env(FLOW_BUILD)
set process $::env(VIEW_CORNER)

read_db $build/6_final.odb

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
suppress_message STA 1111

foreach vt {L R SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty [glob $library_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${release}.lib*]
    }
}
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram_256x64.lib

# write_timing_model counts a port's driving cell into every arc through it, so the view is
# written from a copy of the SDC without set_driving_cell. The chip's own drivers set the slew.
set source [open constraints/sie_func.sdc]
set sdc_text [read $source]
close $source
set view_sdc [open $build/views/sie_view_[string tolower $process].sdc w]
foreach line [split $sdc_text "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $view_sdc $line
    }
}
close $view_sdc

set ::clock_tree_built 1
read_sdc $build/views/sie_view_[string tolower $process].sdc
set_input_transition 0 [all_inputs]

read_spef $build/6_final.spef

write_timing_model -library_name sie_[string tolower $process] -cell_name sie \
    $build/views/sie_[string tolower $process].lib

if {$process eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $build/views/sie.lef
}
