source flow/lavenham_mcc/setup.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

read_db $build/2_floorplan.odb
source flow/lib/views.tcl
source flow/lib/constraints.tcl
read_constraints $sdc_func
source flow/lib/parasitics.tcl
set_dont_use $dont_use

# GLOBAL PLACEMENT
set options [list -density $place_density -pad_left $cell_padding -pad_right $cell_padding]
if {$place_timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options
write_db $build/3_1_global.odb

source flow/lib/scan_chains.tcl
check_constraints

# PORT BUFFERS AND REPAIR
# Repair skips nets held constant, so the test inputs are released while their trees get buffered. Held at their
# functional values again, some slews read higher, and a second pass repairs those.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

# DETAILED PLACEMENT
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# REPORTS
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {slew cap fanout}

write_db $build/3_place.odb
