source flow/lavenham_mcc/setup.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

read_db $build/2_1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# GEOMETRY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set tap_pitch [expr {$die_height * ([lindex $tap_fractions 1] - [lindex $tap_fractions 0])}]
set first_tap [expr {$die_height * [lindex $tap_fractions 0]}]

# CORE GRID
# TopMetal2 carries one VSS and one VDD strap per tap, VSS just south of the tap height and VDD just north, each
# across the full width. TopMetal1 columns take the current north and south between the tap straps.
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $column_width -spacing $column_spacing -pitch $column_pitch \
  -offset [expr {$column_pitch / 2}] -extend_to_boundary
add_pdn_stripe -grid core -layer $supply_layer -width $tap_strap_width -spacing $tap_strap_gap -pitch $tap_pitch \
  -offset [expr {$first_tap - $tap_strap_gap / 2 - $tap_strap_width}] -starts_with GROUND \
  -number_of_straps [llength $tap_fractions] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# The macros take VDD!, VDDARRAY! and VSS! on upright Metal4 bars and block Metal1 to Metal4, so Metal5 straps cross
# the bars and meet the TopMetal1 columns above.
define_pdn_grid -name macro -macro -cells $macro_cell -voltage_domains Core -grid_over_boundary
add_pdn_stripe -grid macro -layer Metal5 -width $macro_strap_width -spacing $macro_strap_width \
  -pitch $macro_strap_pitch -offset $macro_strap_width
add_pdn_connect -grid macro -layers {Metal4 Metal5}
add_pdn_connect -grid macro -layers {Metal5 TopMetal1}

pdngen

# SUPPLY PINS
# The chip feeds each rail only at the five taps, so the pins are squares on the straps at the die's center line.
# pdngen leaves pins where straps meet the die edge, and those go.
set half [expr {$tap_pin_size / 2}]
set center [expr {$die_width / 2}]
set layer [[ord::get_db_tech] findLayer $supply_layer]
foreach net_name {VSS VDD} side {-1 1} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setIoType INOUT
  foreach fraction $tap_fractions {
    set strap_center [expr {$die_height * $fraction + $side * ($tap_strap_gap + $tap_strap_width) / 2}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer \
      [expr {round(($center - $half) * $dbu)}] [expr {round(($strap_center - $half) * $dbu)}] \
      [expr {round(($center + $half) * $dbu)}] [expr {round(($strap_center + $half) * $dbu)}]
    $bpin setPlacementStatus FIRM
  }
}

report_design_area
write_db $build/2_floorplan.odb
