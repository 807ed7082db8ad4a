source flow/lavenham_mcc/setup.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(NUM_THREADS)

# A round starts from the routed database of the stage before it and its extracted parasitics.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_route"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_3_eco"}]
read_db $build/$eco_from.odb
source flow/lib/views.tcl
source flow/lib/constraints.tcl
source flow/lib/reports.tcl
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
source flow/lib/parasitics.tcl
source flow/lib/mouth.tcl
source flow/lib/clock_repair.tcl
source scripts/floorplan_regions.tcl
set_dont_use $dont_use

# STARTING POINT
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc snapshot {} {
  global block cells_before pins_before
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Worst setup slack at slow and hold slack at fast, and the count of slew, capacitance and fanout misses.
proc eco_figures {} {
  set setup [sta::worst_slack -max -scene slow]
  set hold [sta::worst_slack -min -scene fast]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set misses [llength [regexp -all -inline -line {\(VIOLATED\)$} $text]]
  return [list $setup $hold $misses]
}

# ROUTING OBSTRUCTIONS
# As in the routing stage, Metal4 over each macro is closed to the routers while they work.
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ESTIMATES
# Nets that the repair changes are estimated from placement, with the layer values fitted to the extraction. A
# global route of the whole routed database in this session left some nets' routes short of a pin, and the repair
# then stopped on them (RSZ-0074, run 16: 5 of 6 pins of u_context.next_theta[26]), so the session routes globally
# only the nets that it changes.
estimate_parasitics -placement

# ROUNDS
# Each round reads the extraction of the routed database, repairs, routes the changed nets and extracts again. The
# rounds stop when setup, hold and the electrical limits are met, when a round neither gains 5 ps of setup slack nor
# mends an electrical miss without losing setup or hold, or after eco_rounds. The best round's database becomes the
# stage's result.
set eco_rounds 5
set route_options [list -output_drc $reports/${eco_to}_drc.rpt -drc_report_iter_step 10 -verbose 1]
set best_round 0
set best_setup -1e9
set best_hold -1e9
set best_misses -1
set spef_stem $eco_from
for {set round 1} {1} {incr round} {
  if {$round > 1} {
    set spef_stem ${eco_to}_round$round
    source flow/lib/extract.tcl
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $build/${spef_stem}_$corner.spef
  }
  report_timing_summary "ECO round $round extracted"
  report_clock_branches
  lassign [eco_figures] setup hold misses
  puts [format "eco: round %d extracted setup %.3f ns hold %.3f ns, %d electrical misses" $round $setup $hold $misses]
  set met [expr {$setup >= 0 && $hold >= 0 && $misses == 0}]
  set gained [expr {$setup >= $best_setup + 0.005 ||
    $misses < $best_misses && $setup >= min($best_setup - 0.005, 0) && $hold >= min($best_hold, 0)}]
  if {$round > 1 && !$gained && !$met} {
    puts "eco: round $round gained less than 5 ps of setup and mended no electrical miss, so round $best_round stands"
    break
  }
  set best_round $round
  set best_setup $setup
  set best_hold $hold
  set best_misses $misses
  if {$round > 1} {
    file copy -force $build/${eco_to}_round$round.odb $build/$eco_to.odb
  }
  if {$met} {
    puts "eco: round $round meets setup, hold and the electrical limits"
    break
  }
  if {$round > $eco_rounds} {
    break
  }

  # REPAIR
  # A repair that stops on an error ends the rounds, and the last complete round stands.
  snapshot
  global_route -start_incremental
  # Repair skips nets held constant, so the test inputs are released while slews are repaired, as in placement.
  if {[catch {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
  } message]} {
    puts "eco: round $round repair stopped: $message"
    break
  }

  # MOUTH REPEATERS AND CLOCK DRIVERS
  # These edit the database, which the resizer cannot follow (EST-0104), so they come after the repairs. Tree
  # buffers whose extracted loads miss 0.14 ns at slow take the next size. The clock branches are trimmed on global
  # route only.
  mouth_repeaters eco$round 0.65 $data_slew_limit
  size_clock_drivers 0.14 0

  # CLOCK FANOUT
  # The tree builder merges H-tree levels that need no wire, so a few tree buffers drive 16 others (run 14: six nets
  # in the channel branches), against Liberty's fanout limit of 8. The loads of such a net are split by position into
  # groups of at most 8, and each group gets an sg13g2_buf_16 at its centroid. The buffers are made in the database,
  # because the resizer's own insertion crashes in the detailed placer's macro check.
  set split_cell [[ord::get_db] findMaster sg13g2_buf_16]
  set splits 0
  foreach driver [$block getInsts] {
    if {![string match clkbuf_* [$driver getName]]} continue
    set net [[$driver findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list [lindex [$iterm getAvgXY] 2] $iterm]
      }
    }
    if {[llength $loads] <= 8} continue
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set index $splits
      while {[$block findInst clock_split_${round}_$index] ne "NULL" || [$block findNet clock_split_net_${round}_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $split_cell clock_split_${round}_$index]
      set group_net [odb::dbNet_create $block clock_split_net_${round}_$index]
      $group_net setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach load $group {
        set iterm [lindex $load 1]
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm disconnect
        $iterm connect $group_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $group_net
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr splits
    }
    puts "clock fanout: [$net getName] drove [llength $loads], now $groups buffers"
  }
  puts "clock fanout: $splits buffers"

  # LEGALIZATION
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  # Locked neighbours leave no room for the padding of the placement stages, so the new cells are legalized without it.
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # CHANGED NETS
  # The changed nets are routed globally before the detailed route, so that the next round's repair finds a global
  # route for each of them.
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set reroute [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $cells_before $inst_name] ||
          [dict get $cells_before $inst_name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        set reroute 1
        break
      }
    }
    if {$reroute} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  puts "eco: round $round, $changed nets to route again"
  global_route -end_incremental -congestion_report_file $reports/${eco_to}_congestion_round$round.rpt

  # DETAILED ROUTE
  detailed_route {*}$route_options
  for {set antenna_round 1} {$antenna_round <= 2 && [check_antennas]} {incr antenna_round} {
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    detailed_route {*}$route_options
  }
  check_antennas -report_file $reports/${eco_to}_antennas_round$round.rpt

  # The round's database is written without the Metal4 obstructions, which served routing only.
  set saved {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend saved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
  write_db $build/${eco_to}_round[expr {$round + 1}].odb
  foreach box $saved {
    odb::dbObstruction_create $block $metal4 {*}$box
  }
}
puts "eco: round $best_round stands"

# EXTRACTED TIMING
# The log's timing of the standing round, from its extraction.
if {$best_round == 1} {
  file copy -force $build/$eco_from.odb $build/$eco_to.odb
  set spef_stem $eco_from
} else {
  set spef_stem ${eco_to}_round$best_round
}
foreach corner {slow typ fast} {
  file copy -force $build/${spef_stem}_$corner.spef $build/${eco_to}_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/${eco_to}_$corner.spef
}
report_timing_summary "after ECO"
