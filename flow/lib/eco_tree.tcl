source flow/lavenham_mcc/setup.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(NUM_THREADS)

# CLOCK TREE ROUNDS, REPAIR SESSION
# Two rounds on the detailed route, ahead of the ECO's timing rounds, edit the clock tree and nothing else, so that
# the tree stands whichever timing round is chosen later. Round 1 reads the detailed route's extraction and mends the
# clock nets over the tree's slew target (clock_tree.tcl). Round 2 reads round 1's extraction, gives the branches
# that arrive more than the trim threshold before their clock's mean at slow a delay chain at their input
# (clock_repair.tcl), and early registers outside them a chain of their own (clock_tree.tcl), and mends what is
# still over the target. Each round's changed nets are routed and extracted by
# the ECO's route session. The timing rounds then repair setup and hold around the tree.
source flow/lib/eco_state.tcl
set round $::env(TREE_ROUND)
set from [expr {$round == 1 ? "5_route" : "5_3_tree_1"}]
set to [expr {$round == 1 ? "5_3_tree_1" : "5_3_tree"}]

read_db $build/$from.odb
source flow/lib/views.tcl
source flow/lib/constraints.tcl
source flow/lib/reports.tcl
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
source flow/lib/parasitics.tcl
source flow/lib/clock_repair.tcl
source flow/lib/clock_tree.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/${from}_$corner.spef
}
report_timing_summary "clock tree round $round start"
report_clock_branches
lassign [eco_figures] setup hold misses
puts [format "eco: clock tree round %d starts at setup %.3f ns hold %.3f ns, %d electrical misses" $round $setup \
  $hold $misses]
report_clock_tree_misses "round $round start" $clock_slew_target

set cells_before [eco_cells $block]
set pins_before [eco_pins $block]
if {$round == 2} {
  trim_early_registers clock_tree_register_trim $clock_trim_threshold
  trim_clock_branches clock_tree_trim $clock_trim_threshold
}
repair_clock_tree clock_tree_$round $clock_slew_target

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
set names {}
foreach net [eco_changed_nets $block $cells_before $pins_before] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend names [$net getName]
}
puts "eco: clock tree round $round, [llength $names] nets to route again"
eco_write_nets $build/$to.nets $names
write_db $build/${to}_repair.odb
