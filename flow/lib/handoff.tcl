source flow/lavenham_mcc/setup.tcl
set build $::env(BUILD_DIR)
set views $build/views
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set_thread_count $::env(NUM_THREADS)
file mkdir $views

# ONE CORNER
# Each corner is written in a session of its own. With several corners loaded, the fast model would take the slow
# corner's clock-to-output.
read_db $build/6_final.odb
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_spef $build/6_final_$corner.spef
set ::clock_tree_built 1
read_sdc [set sdc_$mode]
set_propagated_clock [all_clocks]

# CONSTRAINTS AS BUILT
# The SDC measures the port budgets from the tree, so the written copy holds the resolved reference pins.
if {$corner eq "slow"} {
  write_sdc -digits 4 $views/${design}_$mode.sdc
}

# TIMING MODEL
# The chip brings each clock's source latency, axil_clk's window included, so the model carries none of it.
if {$mode eq "func"} {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
}

# ABSTRACT
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
