# ------------------------------------------------------------------
# eco_picture.tcl   Picture of a metal-only change's routed nets
# ------------------------------------------------------------------

# Run in OpenROAD's GUI without a display (make metal-eco-picture): the trial's final database,
# every layer shown, the changed nets highlighted, framed by their pins and wiring with 2 um
# round them. Environment: ECO_BUILD, ECO_PICTURE (the PNG).

set build $::env(ECO_BUILD)
read_db $build/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set file [open $build/metal_eco_routed_nets.txt]
set names [split [string trim [read $file]] "\n"]
close $file

set xs {}
set ys {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_picture: $name is not in the database"
    }
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    select -type Net -name $name -highlight 0
}
set area [list [expr {[tcl::mathfunc::min {*}$xs] / double($dbu) - 2}] \
               [expr {[tcl::mathfunc::min {*}$ys] / double($dbu) - 2}] \
               [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + 2}] \
               [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) + 2}]]
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width 1400 $::env(ECO_PICTURE)
puts "eco_picture: [llength $names] nets in ($area) um"
