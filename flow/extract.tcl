# ------------------------------------------------------------------
# extract.tcl   Parasitics of a routed database, in a session of its own
# ------------------------------------------------------------------

# extract_parasitics drops the router's patch rectangles from the database that it reads, so a
# session that extracts must not write the layout: in run 018 the ECO's extraction removed all
# 187,814 patches of the routed database, and the GDS then broke the M2 end-cap of 28,339 V1
# vias (V1.M2.EN.2). The ECO stage runs this script as a child process and reads its SPEF.
foreach name {EXTRACT_DB EXTRACT_SPEF} {
    if {![info exists ::env($name)]} {
        error "extract: $name is not set"
    }
}
read_db $::env(EXTRACT_DB)
set_routing_layers -signal M2-M7 -clock M4-M7
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
