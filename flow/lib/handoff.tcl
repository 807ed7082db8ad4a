source flow/lavenham_mcc/setup.tcl
set build $::env(BUILD_DIR)
set views $build/views
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set view $::env(VIEW_KIND)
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

# CONSTRAINTS AS BUILT
# The SDC measures the port budgets from the tree, so the written copy holds the resolved reference pins.
if {$view eq "sdc"} {
  read_sdc [set sdc_$mode]
  set_propagated_clock [all_clocks]
  write_sdc -digits 4 $views/${design}_$mode.sdc
}

# TIMING MODEL
# write_timing_model counts an input's driving cell into every arc from it, so the model is read from a copy of
# the SDC without set_driving_cell, and the chip's own driver counts once. The chip also brings each clock's
# source latency, axil_clk's window included, so the model carries none of it.
if {$view eq "model"} {
  set file [open [set sdc_$mode]]
  set text [regsub -all -line {^set_driving_cell .*$} [read $file] ""]
  close $file
  set model_sdc $views/${design}_${corner}_model.sdc
  set file [open $model_sdc w]
  puts $file $text
  close $file
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
}

# ABSTRACT
if {$view eq "model" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
