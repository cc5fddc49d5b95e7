# ------------------------------------------------------------------
# view_libraries.tcl   Cell libraries of one corner for the views
# ------------------------------------------------------------------

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
suppress_message STA 1111

# The ICG's falling arc to GCLK holds the condition "(ENA) + (!ENA * SE)". With scan_en held at
# 1, OpenSTA then passes no clock edge through the gate and leaves every gated register untimed
# in shift mode. A run-time copy of each sequential library drops that condition, as sign-off's
# copy does.
proc ungated_copy {library scratch} {
    set source [open $library]
    set lines [split [read $source] "\n"]
    close $source

    set kept {}
    set dropped 0
    set previous ""
    foreach line $lines {
        if {[string trim $previous] eq "timing_type : combinational_fall;"
                && [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
            incr dropped
        } else {
            lappend kept $line
        }
        set previous $line
    }
    if {$dropped == 0} {
        error "no ICG condition found in $library"
    }

    file mkdir $scratch
    set copy $scratch/[file tail $library]
    set target [open $copy.[pid] w]
    puts -nonewline $target [join $kept "\n"]
    close $target
    file rename -force $copy.[pid] $copy
    return $copy
}

proc read_view_libraries {process scratch {corner ""}} {
    set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set scene {}
    if {$corner ne ""} {
        set scene [list -corner $corner]
    }

    foreach vt {L R SL} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            set library [glob $library_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${release}.lib*]
            if {$group eq "SEQ"} {
                set library [ungated_copy $library $scratch]
            }
            read_liberty {*}$scene $library
        }
    }
    read_liberty {*}$scene $library_dir/fakeram_256x128.lib
    read_liberty {*}$scene $library_dir/fakeram_256x64.lib
}
