# ------------------------------------------------------------------
# timing_order.tcl   Constraints after parasitics, and the hold margins of the repairs
# ------------------------------------------------------------------
#
# at_mean_arrival (the sign-off command's SDC library) picks the register nearest the mean clock
# arrival as the reference of every port budget, from the arrivals that the timer has when the SDC
# is read. Sign-off reads the parasitics first and the SDC after them. A stage that read the SDC
# first picked another register: the ECO of run 018 read the scan_in[1] hold path 5.4 ps better
# than sign-off, and the global-route stage of run 019 read the block's worst hold as +12.00 ps
# where the same database read +5.01 ps with the SDC after the parasitics (run 021). Every stage
# that repairs or reports timing therefore reads its parasitics and then the SDC.

# The clocks of the functional SDC alone, taken from the file itself, for a stage that must know
# its clock nets (the global router routes them on their own layers) before it has parasitics.
# The full SDC is read later, after the parasitics, and redefines the same clocks.
proc read_sdc_clocks {sdc} {
    set source [open $sdc]
    set text [read $source]
    close $source
    set count 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*create_clock\s} $line]} {
            eval $line
            incr count
        }
    }
    if {$count == 0} {
        error "read_sdc_clocks: no create_clock in $sdc"
    }
}

# ------------------------------------------------------------------
# Hold margins by endpoint class
# ------------------------------------------------------------------
#
# Run 021 compared the hold slack of every endpoint of run 019 between the global-route estimate
# and the extracted routing, both read with the SDC after the parasitics
# (scripts/hold_endpoints.tcl, scripts/hold_classes.py). The loss differs by class, at FF, on
# endpoints under 40 ps routed:
#
#   class                       endpoints   median    p99      max
#   register to register          19,099     0.8     4.4     18.0 ps
#   input port to register           145    -3.1     9.4     15.9 ps
#   SRAM inputs                      412     3.7    19.1     26.1 ps
#
# Among the port paths only the twelve scan chain heads lost much (up to 15.9 ps; in_data at most
# 2.5 ps, eg_ready 9.1 ps with 30 ps left). On the worst of them the routed data path was faster
# than the estimate by more than its capture clock was: scan_in[1] to its chain head lost 15.7 ps
# of data delay and 20.7 ps of capture latency against 18.9 ps at the port's reference register;
# an SRAM write-data path lost 38.6 ps of data arrival against 19 ps or so on the clock paths.
#
# The repair's own margin (hold_margin in grt.tcl) serves every endpoint. The chain heads and the
# SRAM inputs get the rest of their loss as extra hold uncertainty on the clock pin of their
# register or SRAM, so that they end with their own loss plus 5 ps in hand. A first trial gave the
# extra to every register fed by a port (run 021): the in_data capture registers then took hold
# buffers that their loss did not call for, and setup at global route fell from +33 to -5.4 ps
# on in_data[92], whose window between the 578 ps input budget and hold is narrow.
# set_clock_uncertainty on a pin replaces the clock's own value there, so the extra is added to
# the clock's hold uncertainty of the SDC.
proc hold_clock_uncertainty {clock} {
    set value ""
    foreach line [split [sdc_text] "\n"] {
        if {[regexp "^\\s*set_clock_uncertainty\\s+-hold\\s+(\\S+)\\s+\\\[get_clocks $clock\\\]" $line -> value]} {
            break
        }
    }
    if {$value eq ""} {
        error "hold_clock_uncertainty: no hold uncertainty for $clock in the SDC"
    }
    return $value
}

proc sdc_text {} {
    set source [open constraints/sie_func.sdc]
    set text [read $source]
    close $source
    return $text
}

set ::hold_margin_pins {}

proc apply_hold_margins {margin head_margin sram_margin} {
    set base [hold_clock_uncertainty clk_core]
    if {$base != [hold_clock_uncertainty clk_fabric]} {
        error "apply_hold_margins: the two clocks have different hold uncertainties"
    }

    # SRAM clock pins
    set srams 0
    foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
        set pin [get_pins [get_full_name $cell]/clk]
        set_clock_uncertainty -hold [expr {$base + $sram_margin - $margin}] $pin
        lappend ::hold_margin_pins $pin
        incr srams
    }

    # Clock pins of the registers that a scan input or a reset port reaches directly: the chain
    # heads and the first reset stages. Run 030's routing took 9.6 ps from the path of rst_core_n.
    set registers 0
    set reset_registers 0
    foreach ports {scan_in* {rst_core_n rst_fabric_n}} {
        set endpoints {}
        foreach path [find_timing_paths -from [get_ports $ports] -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
            lappend endpoints [get_full_name [get_property $path endpoint]]
        }
        foreach endpoint [lsort -unique $endpoints] {
            set instance [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]
            set clock_pin [sta::find_pin $instance/CLK]
            if {$clock_pin eq "NULL" || $clock_pin eq ""} {
                # An SRAM pin (already counted) or an output port
                continue
            }
            set_clock_uncertainty -hold [expr {$base + $head_margin - $margin}] $clock_pin
            lappend ::hold_margin_pins $clock_pin
            if {$ports eq "scan_in*"} {
                incr registers
            } else {
                incr reset_registers
            }
        }
    }
    if {$srams == 0 || $registers == 0 || $reset_registers == 0} {
        error "apply_hold_margins: $srams SRAMs, $registers chain heads and $reset_registers reset registers found"
    }
    puts "hold margins: $margin ps, $head_margin ps at $registers chain heads and $reset_registers reset registers, $sram_margin ps at $srams SRAMs"
}

# Back to the SDC's own uncertainty, for the reports
proc clear_hold_margins {} {
    foreach pin $::hold_margin_pins {
        unset_clock_uncertainty -hold $pin
    }
    set ::hold_margin_pins {}
}
