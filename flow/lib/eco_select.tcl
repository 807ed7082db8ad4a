source flow/lavenham_mcc/setup.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(NUM_THREADS)

# ECO RESULT
# Judges the last round's extraction unless the rounds stopped before it, and copies the best round's database and
# extraction to 5_3_eco.
source flow/lib/eco_state.tcl
set state [eco_read_state $build $eco_rounds]
set stem [expr {[dict get $state stopped] ? [eco_stem [dict get $state best_round]] : [eco_stem $eco_rounds]}]
read_db $build/$stem.odb
source flow/lib/views.tcl
source flow/lib/constraints.tcl
source flow/lib/reports.tcl
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
source flow/lib/parasitics.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build/${stem}_$corner.spef
}
lassign [eco_figures] setup hold misses
puts [format "eco: %s extracted setup %.3f ns hold %.3f ns, %d electrical misses" $stem $setup $hold $misses]
if {![dict get $state stopped]} {
  set state [eco_judge $state $eco_rounds $setup $hold $misses]
}
set best [dict get $state best_round]
puts "eco: [dict get $state reason]"
puts [format "eco: round %d stands: setup %.3f ns hold %.3f ns, %d electrical misses" $best \
  [dict get $state best_setup] [dict get $state best_hold] [dict get $state best_misses]]
eco_copy $build/[eco_stem $best].odb $build/5_3_eco.odb
foreach corner {slow typ fast} {
  eco_copy $build/[eco_stem $best]_${corner}.spef $build/5_3_eco_$corner.spef
}
if {[eco_stem $best] eq $stem} {
  report_timing_summary "after ECO"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
