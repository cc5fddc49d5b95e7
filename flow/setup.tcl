# ------------------------------------------------------------------
# setup.tcl   Corners, parasitics and cell choice for every stage
# ------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir  $platform_dir/lib/NLDM

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl

# The RVT fast library names some XOR arcs differently from the slow one, which is reported for every arc
suppress_message STA 1111

define_corners slow fast

foreach corner {slow fast} process {SS FF} {
    foreach vt {L R SL} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            read_liberty -corner $corner [glob $library_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${release}.lib*]
        }
    }

    # fakeram has one typical view, which stands in at both corners
    read_liberty -corner $corner $library_dir/fakeram_256x128.lib
    read_liberty -corner $corner $library_dir/fakeram_256x64.lib
}

# ------------------------------------------------------------------
# Cell choice
# ------------------------------------------------------------------

# Fractional-drive cells are hard for the router to reach. Scan flops and clock gates come only from
# the scan swap and the RTL, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ------------------------------------------------------------------
# Parasitic estimates
# ------------------------------------------------------------------

source $platform_dir/setRC.tcl

# Clock nets are routed on M4 and up, so M5 gives a closer estimate than the platform's mixed figure
set_wire_rc -clock -layer M5
