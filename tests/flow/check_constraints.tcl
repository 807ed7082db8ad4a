source flow/lavenham_mcc/setup.tcl
set build $::env(BUILD_DIR)

read_db $build/2_floorplan.odb
source flow/lib/views.tcl
source flow/lib/constraints.tcl
read_constraints $::env(CHECK_SDC)
check_constraints
puts "constraints clean: $::env(CHECK_SDC)"
