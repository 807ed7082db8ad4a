source flow/lavenham_mcc/setup.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(NUM_THREADS)

read_db $build/5_1_grt.odb
source flow/lib/views.tcl
source flow/lib/constraints.tcl
source flow/lib/reports.tcl
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
source flow/lib/parasitics.tcl

# DETAILED ROUTE
# The router takes its layers from set_routing_layers, so signals stay on Metal2 to TopMetal1 beside Metal1 pin access.
set route_options [list -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options

# ANTENNAS
# A diode added here costs another detailed route, so at most two rounds follow.
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  detailed_route {*}$route_options
}
check_antennas -report_file $reports/5_route_antennas.rpt

# Obstructions
# The Metal4 obstructions over the macros served routing only.
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# The database is written ahead of extraction, which drops the router's patches.
write_db $build/5_route.odb

# EXTRACTED TIMING
set spef_stem 5_route
source flow/lib/extract.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route_$corner.spef
}
report_cell_usage
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_timing_summary "detailed route"
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -digits 3 -fields {slew cap fanout}
