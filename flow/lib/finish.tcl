source flow/lavenham_mcc/setup.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

read_db $build/5_4_eco.odb

# FILL
# Fill cells only, because the kit's decap cells break rule M1.b.
filler_placement $fill_cells
check_placement
global_connect
report_design_area

# DATABASE AND NETLIST
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v

# PARASITICS
set spef_stem 6_final
source flow/lib/extract.tcl

# EXTRACTED TIMING
source flow/lib/views.tcl
source flow/lib/constraints.tcl
source flow/lib/reports.tcl
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}
report_timing_summary "final"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# GDS
# KLayout reads the DEF with the LEFs given by absolute path, so the vias come out wherever it is started from.
exec klayout -zz -r flow/lib/gds.py \
  -rd tech_file=$klayout_tech -rd layer_map=$klayout_map \
  -rd lefs=[join [list $tech_lef $cell_lef $macro_lef] ,] \
  -rd in_def=$build/6_final.def -rd cell_gds=[join [list $cell_gds $macro_gds] ,] \
  -rd top=$design -rd out_gds=$build/6_final.gds >@ stdout 2>@ stderr
