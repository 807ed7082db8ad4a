yosys -import
source flow/lavenham_mcc/setup.tcl
set build $::env(BUILD_DIR)
set slow_cells [lindex $corner_libs(slow) 0]

# READ
foreach lib $corner_libs(slow) {
  read_liberty -lib $lib
}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] "\n"] {
  set file [string trim $line]
  if {$file eq "" || [string match #* $file]} continue
  read_verilog -defer $file
}
close $list
if {[info exists ::env(N_CARRIERS)]} {
  chparam -set N_CARRIERS $::env(N_CARRIERS) $design
}
hierarchy -check -top $design

# GENERIC SYNTHESIS
# Each carrier's channel and slot queue keep their own registers. Flattened first, the six channels' equal
# registers on the broadcast write and BIST buses were merged, so that one flop drove the pins of all twelve macros.
# The two modules are therefore optimized whole and flattened only once the registers are mapped to generic cells,
# after which nothing merges registers.
setattr -mod -set keep_hierarchy 1 *mcc_buffer_channel* *mcc_slot_queue*
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
setattr -mod -unset keep_hierarchy *mcc_buffer_channel* *mcc_slot_queue*
flatten
opt_clean -purge

# Registers are named after the wires they drive before mapping, so that equivalence and the SDC find them by their RTL names.
splitnets
yosys rename -wire t:*DFF*

# MAPPING
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_cells {*}$dont_use_args
opt
setundef -zero
set constr [open $build/abc.constr w]
puts $constr "set_driving_cell $abc_driver"
puts $constr "set_load $abc_load_ff"
close $constr
abc -script [file normalize flow/lib/abc_delay.script] -liberty $slow_cells {*}$dont_use_args \
  -constr $build/abc.constr -D $synth_target_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

# REPORTS
tee -o $build/reports/synth_check.txt check -mapped
tee -o $build/reports/synth_stat.txt stat -liberty $slow_cells
set cells [llength [split [string trim [tee -q -s result.string select -list t:sg13g2_*]] "\n"]]
set buffers [llength [split [string trim [tee -q -s result.string select -list t:sg13g2_buf_*]] "\n"]]
set macros [llength [split [string trim [tee -q -s result.string select -list t:$macro_cell]] "\n"]]
set flops [llength [split [string trim [tee -q -s result.string select -list t:sg13g2_dfrbp*]] "\n"]]
set summary [open $build/reports/synth_cells.txt w]
puts $summary "cells $cells"
puts $summary "buffers $buffers"
puts $summary "cells_without_buffers [expr {$cells - $buffers}]"
puts $summary "flops $flops"
puts $summary "macros $macros"
close $summary
puts "SYNTH cells $cells, of which $buffers buffers and $flops flops, and $macros macros"

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
