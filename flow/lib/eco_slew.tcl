source flow/lavenham_mcc/setup.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(NUM_THREADS)

# ECO SLEW ROUND, REPAIR SESSION
# The closing round judges slews on the extraction that it starts from, and the nets that it changes are routed only
# afterwards. In run 49 two of them, an sg13g2_nor2_1 on a 100 um net and an sg13g2_inv_1 on a 280 um net, came out
# of its route at 0.97 and 0.86 ns against 0.70 ns. This round reads the closing round's routed extraction and gives
# each net still over a slew or capacitance limit a buffer at its driver, which then drives only that buffer. It
# also gives each register clock pin that lies more than 450 um from its tree buffer a chain of buffers, and mends
# each clock-tree net over the guard (clock_tree.tcl). The rounds'
# route session routes the changed nets as round 7. An input with neither lists no net.
source flow/lib/eco_state.tcl
set round 7
set to [eco_stem $round]
read_db $build/5_4_1_close.odb
source flow/lib/views.tcl
source flow/lib/constraints.tcl
source flow/lib/reports.tcl
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
source flow/lib/parasitics.tcl
source flow/lib/clock_tree.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_4_1_close_$corner.spef
}
report_timing_summary "ECO slew round start"
lassign [eco_figures] setup hold misses
puts [format "eco: slew round starts at setup %.3f ns hold %.3f ns, %d electrical misses" $setup $hold $misses]

# NETS OVER THE LIMITS
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set text [sta::redirect_string_end]
puts $text
set nets [dict create]
foreach {match pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net eq ""} {
    error "slew round: no net found for the miss at $pin"
  }
  dict set nets [get_full_name $net] [sta::sta_to_db_net $net]
}
if {[dict size $nets] == 0 && $misses != 0} {
  error "slew round: $misses electrical misses, but no pin read from the report"
}

# FAR CLOCK LOADS
# The tree builder can cluster a register with a leaf far away: run 49 hung spare_3_flop in the south band on a net
# whose other loads stood 1.2 mm north, and its clock pin read 211 ps at typical on the sign-off's extraction against
# 150 ps, while the flow's own extraction read it under the limit. The distance is therefore the test here, with the
# 450 um step of the rounds' clock load splits.
set dbu [$block getDbUnitsPerMicron]
set far_loads {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    lassign [$iterm getAvgXY] found x y
    set reach [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$reach > 450.0} {
      lappend far_loads [list $iterm $net $driver_x $driver_y $x $y $reach]
    }
  }
}
foreach far $far_loads {
  lassign $far iterm net driver_x driver_y x y reach
  puts [format "eco: slew round, %s/CLK lies %.0f um from the driver of %s" [[$iterm getInst] getName] $reach \
    [$net getName]]
}
# CLOCK TREE
# The closing round leaves the tree alone, but its route can lengthen tree wires: nets over the guard are mended as
# in the clock tree rounds.
set tree_misses [report_clock_tree_misses "slew round" $clock_slew_guard]
set state [dict create best_round $round best_setup $setup best_hold $hold best_misses $misses stopped 1 \
  reason "the slew round is the last"]
eco_write_state $build $round $state
if {[dict size $nets] == 0 && ![llength $far_loads] && !$tree_misses} {
  puts "eco: slew round changes nothing: its input is within the limits, no register is far from its clock and no\
    clock-tree net is over [format %.3f $clock_slew_guard] ns"
  eco_write_nets $build/$to.nets {}
  exit 0
}

set cells_before [eco_cells $block]
set pins_before [eco_pins $block]

# BUFFERS AT THE DRIVERS
set index 0
dict for {name db_net} $nets {
  set driver [$db_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "slew round: the miss on $name has no cell driver"
  }
  lassign [$driver getAvgXY] found x y
  insert_buffer -net $name -buffer_cell sg13g2_buf_4 -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_slew_$index -net_name eco_slew_net_$index
  incr index
}
puts "eco: slew round, $index buffers at the drivers of nets over a limit"

# The tree's repair edits the database, which the resizer cannot follow (EST-0104), so it comes after the buffers
# (run 59 stopped there with both kinds of miss).
if {$tree_misses} {
  repair_clock_tree eco_slew_clock $clock_slew_guard
}

# A chain of sg13g2_buf_8 runs from the driver to each far register, one every 450 um or less, and the last one
# drives the register alone.
set cell [[ord::get_db] findMaster sg13g2_buf_8]
set chained 0
foreach far $far_loads {
  lassign $far iterm net driver_x driver_y x y reach
  set count [expr {int(ceil($reach / 450.0)) - 1}]
  set upstream $net
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / ($count + 1)}]
    set buffer [odb::dbInst_create $block $cell eco_clock_chain_$chained]
    set chain_net [odb::dbNet_create $block eco_clock_chain_net_$chained]
    $chain_net setSigType CLOCK
    $buffer setLocation [expr {round($driver_x + ($x - $driver_x) * $fraction)}] \
      [expr {round($driver_y + ($y - $driver_y) * $fraction)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm X] connect $chain_net
    set upstream $chain_net
    incr chained
  }
  $iterm disconnect
  $iterm connect $upstream
}
puts "eco: slew round, $chained clock buffers for [llength $far_loads] far registers"

# LEGALIZATION
# Only the new and resized buffers move.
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
set names {}
foreach net [eco_changed_nets $block $cells_before $pins_before] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend names [$net getName]
}
puts "eco: slew round, [llength $names] nets to route again"
eco_write_nets $build/$to.nets $names
write_db $build/${to}_repair.odb
