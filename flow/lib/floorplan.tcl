source flow/lavenham_mcc/setup.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

# NETLIST
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
source flow/lib/views.tcl
source flow/lib/constraints.tcl
read_verilog $build/1_synth.v
link_design $design
read_constraints $sdc_func
check_constraints

# FLOORPLAN
source flow/lavenham_mcc/floorplan.tcl

# NETLIST CLEAN-UP
# Synthesis buffers only served its own delay estimate, so they go before placement sizes the nets again.
remove_buffers
repair_tie_fanout -separation 5.0 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 5.0 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]

# SCAN FLOPS
# On IHP scan_replace crashes once the power grid exists, so the flops are swapped here.
scan_replace

report_design_area
write_db $build/2_1_floorplan.odb
