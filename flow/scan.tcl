# ------------------------------------------------------------------
# scan.tcl   Swap of every flop for its scan twin
# ------------------------------------------------------------------

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Other sequential cells
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name] && ![string match DFFHQNx* $master_name]} {
        utl::error FLW 901 "[$inst getName] is a $master_name, which has no scan twin in this flow"
    }
}

# SDFH drives QN as the inverse of the captured bit, like DFFHQN, so D and QN keep
# their nets. Its extra SE and SI pins make swapMaster refuse it, and each flop is
# rebuilt under its own name, which keeps the register names that slices, reports
# and chains look up.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
        continue
    }

    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
    if {$scan_master eq "NULL"} {
        utl::error FLW 903 "SDFHx${drive}_ASAP7_75t_${flavor} is not in the loaded libraries."
    }
    set name        [$inst getName]
    set status      [$inst getPlacementStatus]
    set location    [$inst getLocation]
    set orient      [$inst getOrient]
    set module      [$inst getModule]
    set nets        [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name 0 $module]

    foreach pin {CLK D QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable

    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
    }
    incr swapped
}

utl::info FLW 902 "Swapped $swapped flops for scan flops, SE on scan_en."
