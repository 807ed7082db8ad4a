read_db $::env(BUILD_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# VIEW
# Cells and the three ECO layers only, so the changed nets show over the cells around them.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Rulers" visible true

# CHANGED NETS AND TAKEN SPARES
# Nets red, taken spares yellow.
set file [open $::env(BUILD_DIR)/6_1_eco.nets]
set nets [split [string trim [read $file]] \n]
close $file
set xs {}
set ys {}
foreach name $nets {
  set net [$block findNet $name]
  gui::highlight_net [$net getName] 4
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set file [open $::env(BUILD_DIR)/6_1_eco.spares]
foreach name [split [string trim [read $file]] \n] {
  gui::highlight_inst $name 1
}
close $file

set margin [expr {40 * $dbu}]
set x1 [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}]
set y1 [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}]
set x2 [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}]
set y2 [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]
gui::add_ruler [expr {$x1 + 10}] [expr {$y1 + 10}] [expr {$x1 + 110}] [expr {$y1 + 10}]
save_image -area [list $x1 $y1 $x2 $y2] -width 700 $::env(IMAGE)
