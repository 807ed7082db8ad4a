source flow/lavenham_mcc/setup.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

# PATCHED LAYOUT
# The DEF holds release 1.2's layout with the changed nets' new wiring. The finishing stage takes it from here.
# Liberty, read ahead of the LEFs, marks the sequential masters as in the sessions that built release 1.2's database.
foreach lib $corner_libs(slow) {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $build/6_3_eco.def
set block [ord::get_db_block]

# The DEF carries no dont_touch, so every spare that the change left free gets it back, as release 1.2 set it.
set file [open $build/6_1_eco.spares]
set taken [split [string trim [read $file]] \n]
close $file
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![string match spare_*_flop $name] && $name ni $taken} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "rev1: $kept free spare cells keep dont_touch"
write_db $build/5_4_eco.odb
