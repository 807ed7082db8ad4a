source flow/lavenham_mcc/setup.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(NUM_THREADS)

# ECO CLOSING ROUND, REPAIR SESSION
# The best round's database (5_3_eco) gets one more round that repairs slews, setup and hold only, with no mouth
# repeaters and no edit of the clock tree. In run 31 the rounds stood at setup -0.001 ns, hold -0.027 ns and 4
# electrical misses after their second round, and the third round made them worse (-0.090 ns, -0.043 ns, 8): its
# clock load splits had put another buffer level on four clock nets, which moved their registers' arrivals. The
# changed nets are routed by the round stage's route session as round 6 (eco_route.tcl). An input that already meets
# setup, hold and the electrical limits passes through, and the list of changed nets is then empty.
source flow/lib/eco_state.tcl
set round 6
set to [eco_stem $round]
read_db $build/5_3_eco.odb
source flow/lib/views.tcl
source flow/lib/constraints.tcl
source flow/lib/reports.tcl
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
source flow/lib/parasitics.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_eco_$corner.spef
}
report_timing_summary "ECO closing round start"
report_check_types -max_slew -max_capacitance -max_fanout -violators
lassign [eco_figures] setup hold misses
puts [format "eco: closing round starts at setup %.3f ns hold %.3f ns, %d electrical misses" $setup $hold $misses]
set state [dict create best_round 6 best_setup $setup best_hold $hold best_misses $misses stopped 0 reason ""]
if {$setup >= 0 && $hold >= 0 && $misses == 0} {
  puts "eco: closing round repairs nothing: its input meets setup, hold and the electrical limits"
  dict set state stopped 1
  dict set state reason "the input of the closing round meets setup, hold and the electrical limits"
  eco_write_state $build $round $state
  eco_write_nets $build/$to.nets {}
  eco_copy $build/5_3_eco.odb $build/${to}_repair.odb
  exit 0
}

# REPAIR
set cells_before [eco_cells $block]
set pins_before [eco_pins $block]
# Slews are repaired with a margin of 10%: the rounds' repairs left a few pins 0.01 ns over the limit, which
# repair_design without a margin found and did not mend (run 32, round 4). A margin of 20% changed 1,296 nets in a
# scratch on run 32's third round, and 5% changed 144, but with 5% run 37's routed closing round still read six
# pins of u_context.visit_s[22] at 0.72 ns.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10
# A pin that the repair still reads over the limit gets a buffer right at its net's driver, which then drives only
# that buffer's input: repair_design left two sg13g2_a22oi_1 outputs at 0.71 ns on 121 um nets, even with a margin.
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slew_nets [dict create]
foreach {match pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net eq ""} {
    error "closing round: no net found for the slew miss at $pin"
  }
  dict set slew_nets [get_full_name $net] [sta::sta_to_db_net $net]
}
set index 0
dict for {name db_net} $slew_nets {
  set driver [$db_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "closing round: the slew miss on $name has no cell driver"
  }
  lassign [$driver getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -net $name -buffer_cell sg13g2_buf_4 \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_close_slew_$index -net_name eco_close_slew_net_$index
  incr index
}
puts "eco: closing round, $index buffers at the drivers of nets still over the slew limit"
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# No pin swaps, as in the rounds (eco_repair.tcl).
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -verbose
set chained [rebuffer_chains $block]
puts "eco: closing round, [llength $chained] chained rebuffers removed"
if {[llength $chained]} {
  remove_buffers {*}$chained
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_buffering -verbose
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
report_timing_summary "ECO closing round repaired"
report_figures "ECO closing round repaired"

# LEGALIZATION
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
set changed [eco_changed_nets $block $cells_before $pins_before]
set names {}
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend names [$net getName]
}
if {![llength $names]} {
  puts "eco: closing round changed no net, so its input passes through"
  dict set state stopped 1
  dict set state reason "the closing round's repair changed no net"
  eco_write_state $build $round $state
  eco_write_nets $build/$to.nets {}
  eco_copy $build/5_3_eco.odb $build/${to}_repair.odb
  exit 0
}
puts "eco: closing round, [llength $names] nets to route again"
eco_write_nets $build/$to.nets $names
eco_write_state $build $round $state
write_db $build/${to}_repair.odb
