source flow/lavenham_mcc/setup.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

read_db $build/3_place.odb
source flow/lib/views.tcl
source flow/lib/constraints.tcl
source flow/lib/reports.tcl
read_constraints $sdc_func
set rc_script $pre_route_rc_script
source flow/lib/parasitics.tcl
set_dont_use $dont_use

# CLOCK TREE
source flow/lavenham_mcc/clock.tcl
report_cts
estimate_parasitics -placement
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement

# PROPAGATED CLOCKS
# The port budgets count from the registers' mean clock arrival, which the SDC reads only once the tree is built.
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
check_constraints
report_clock_arrivals
report_clock_branches
report_trunk_taps
report_timing_summary "tree, before repair"

# BRANCH LIFTS
# Below a trunk the builder takes gates and mouths for registers. Judged on the clock wire values fitted to the
# extraction, as the driver sizes below. Without a trunk the builder balances the gated branches itself.
source flow/lib/clock_repair.tcl
set_wire_rc -clock -resistance [lindex $wire_rc_clock 0] -capacitance [lindex $wire_rc_clock 1]
estimate_parasitics -placement
if {[llength $clock_trunks] && [lift_late_branches 0.05]} {
  estimate_parasitics -placement
  lift_late_branches 0.05
}

# CLOCK DRIVER SIZES
# The tree builder drives up to eight sg13g2_buf_16 inputs (0.13 pF) from an sg13g2_buf_8 over 550 to 760 um, which
# missed 150 ps at slow on 216 clock pins of run 21's routed tree. Tree buffers are sized up on the clock wire values
# fitted to the extraction, which give clock wires 30% more capacitance than the platform's, to 0.10 ns at the
# estimate, because routes on nets with several loads run about 1.8 times their Steiner length.
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  if {![size_clock_drivers 0.10 1]} break
}
source $pre_route_rc_script
estimate_parasitics -placement
report_clock_branches
report_trunk_taps

# SLEW AND CAPACITANCE
repair_design
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
estimate_parasitics -placement
report_timing_summary "after setup repair"

# HOLD REPAIR
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_cell_usage
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_timing_summary "func after repair"
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -digits 3 -fields {slew cap fanout}

write_db $build/4_1_cts.odb
