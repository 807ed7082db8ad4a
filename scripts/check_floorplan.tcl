source flow/lavenham_mcc/setup.tcl
source scripts/floorplan_regions.tcl
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# DATABASE
set input $::env(CHECK_DB)
if {[file extension $input] eq ".def"} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $macro_lef
  read_def $input
} else {
  read_db $input
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# OUTLINE
set aspect [expr {$die_height / $die_width}]
if {$aspect < 3.49 || $aspect > 3.51} {
  fail [format "die aspect %.4f (%.2f x %.2f um), outside 3.49 to 3.51" $aspect $die_width $die_height]
} else {
  pass [format "die aspect %.4f (%.2f x %.2f um)" $aspect $die_width $die_height]
}

# MACROS
set macros {}
set pairs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  if {![regexp {^g_carrier\\?\[(\d+)\\?\]\.u_channel\.u_sram([01])\.u_macro$} $name -> carrier half]} {
    fail "macro $name is not a carrier's buffer"
    continue
  }
  dict set pairs $carrier $half $inst
  set box [$inst getBBox]
  set want [expr {$half == 0 ? "MX" : "R0"}]
  if {[$inst getOrient] ne $want} {
    fail "$name is [$inst getOrient], expected $want"
  }
  if {[$box xMax] != [$core xMax]} {
    fail "$name ends at x [um [$box xMax]], not flush with the core's east edge at [um [$core xMax]]"
  }
  lassign [$inst getLocation] x y
  if {$x % 5 || $y % 5} {
    fail "$name at ([um $x], [um $y]) is off the 0.005 um manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name is not inside the core"
  }
  if {![string match *FIRM* [$inst getPlacementStatus]] && ![string match *LOCKED* [$inst getPlacementStatus]]} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  # Signal pins on the channel side
  set channel_edge [expr {$half == 0 ? [$box yMax] : [$box yMin]}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] != $channel_edge && [$pin yMax] != $channel_edge} {
      fail "$name pin [[$iterm getMTerm] getName] does not face its channel"
      break
    }
  }
}
if {[llength $macros] != 12} {
  fail "[llength $macros] macros, expected twelve"
}
set channel_count 0
for {set carrier 0} {$carrier < 6} {incr carrier} {
  if {![dict exists $pairs $carrier 0] || ![dict exists $pairs $carrier 1]} {
    fail "carrier $carrier has no complete pair of macros"
    continue
  }
  set lower [[dict get $pairs $carrier 0] getBBox]
  set upper [[dict get $pairs $carrier 1] getBBox]
  set channel [um [expr {[$upper yMin] - [$lower yMax]}]]
  if {$channel < 70.0 || $channel > 90.0} {
    fail [format "carrier %d channel is %.2f um, expected about 80" $carrier $channel]
  } else {
    incr channel_count
  }
}
if {[llength $macros] == 12 && $channel_count == 6} {
  pass "twelve macros flush east, u_sram0 MX and u_sram1 R0, pins facing 80 um channels"
}

# BANDS
set south_stack_bottom [$core yMax]
set south_stack_top [$core yMin]
set north_stack_bottom [$core yMax]
set north_stack_top [$core yMin]
dict for {carrier halves} $pairs {
  dict for {half inst} $halves {
    set box [$inst getBBox]
    if {$carrier < 3} {
      set south_stack_bottom [expr {min($south_stack_bottom, [$box yMin])}]
      set south_stack_top [expr {max($south_stack_top, [$box yMax])}]
    } else {
      set north_stack_bottom [expr {min($north_stack_bottom, [$box yMin])}]
      set north_stack_top [expr {max($north_stack_top, [$box yMax])}]
    }
  }
}
if {$south_stack_top >= $north_stack_bottom} {
  fail "carriers 0 to 2 do not lie south of carriers 3 to 5"
  set north_stack_bottom $south_stack_top
}
set bands [list \
  south [$core yMin] $south_stack_bottom \
  south_stack $south_stack_bottom $south_stack_top \
  center $south_stack_top $north_stack_bottom \
  north_stack $north_stack_bottom [$core yMax]]
set center_bottom $south_stack_top
set center_top $north_stack_bottom

# UTILIZATION
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set band_cells [dict create]
set band_free [dict create]
foreach {band low high} $bands {
  dict set band_cells $band 0.0
  dict set band_free $band 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
  foreach {band low high} $bands {
    if {$y >= $low && $y < $high} {
      dict set band_cells $band [expr {[dict get $band_cells $band] + $area}]
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {band low high} $bands {
    if {$y >= $low && $y < $high} {
      dict set band_free $band [expr {[dict get $band_free $band] + [um [$box dx]] * [um [$box dy]]}]
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# A routed database must lie within a point of 53%. Placement holds at most 54%, because the tree, hold and repair
# cells still to come only add area.
set areas [format "cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]
if {$routed} {
  set line [format "routed utilization %.1f%% (%s), limit 52 to 54%%" $utilization $areas]
  if {abs($utilization - 53.0) > 1.0} {
    fail $line
  } else {
    pass $line
  }
} else {
  set line [format "placed utilization %.1f%% (%s), limit at most 54%%" $utilization $areas]
  if {$utilization > 54.0} {
    fail $line
  } else {
    pass $line
  }
}
foreach {band low high} $bands {
  set free [dict get $band_free $band]
  if {$free <= 0} {
    fail "band $band has no rows"
    continue
  }
  set density [expr {100.0 * [dict get $band_cells $band] / $free}]
  set line [format "band %s (%.0f to %.0f um) local density %.1f%%" $band [um $low] [um $high] $density]
  if {$density > 65.0} {
    fail "$line, over 65%"
  } else {
    pass $line
  }
}

# KEEP-OUTS
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - 2 * $dbu}]
  set x2 [expr {[$box xMax] + 2 * $dbu}]
  set y1 [expr {[$box yMin] - 4 * $dbu}]
  set y2 [expr {[$box yMax] + 4 * $dbu}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies inside the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell within the macros' keep-outs (2 um beside, 4 um at the pin and back edges)"
}

# CHANNEL CELLS
# Each carrier's channel cells must lie between its own two macros, or in the spine beside its pair, where the channel
# control sits: the center of every standard cell of g_carrier[N].u_channel lies within the core's width and between
# the bottom of carrier N's u_sram0 and the top of its u_sram1, and no other carrier's channel cell lies there.
set channel_ports {}
if {[catch {channel_inputs} channel_ports]} {
  fail "cannot find the channel's input ports: $channel_ports"
  set channel_ports {}
}

proc place_of {x y} {
  global pairs south_stack_bottom south_stack_top north_stack_bottom north_stack_top
  set west 0
  dict for {carrier halves} $pairs {
    if {![dict exists $halves 0] || ![dict exists $halves 1]} continue
    set lower [[dict get $halves 0] getBBox]
    set upper [[dict get $halves 1] getBBox]
    set west [$lower xMin]
    if {$y < [$lower yMin] || $y >= [$upper yMax]} continue
    if {$x < [$lower xMin]} {
      return "the spine beside carrier $carrier"
    }
    return "channel $carrier"
  }
  if {$y < $south_stack_bottom} { return "the south band" }
  if {$y >= $south_stack_top && $y < $north_stack_bottom} { return "the center band" }
  if {$y >= $north_stack_top} { return "the north band" }
  if {$x < $west} { return "the spine between pairs" }
  return "a gap between pairs"
}

set channel_cells [dict create]
set outside [dict create]
set intruders [dict create]
foreach inst [$block getInsts] {
  set carrier [channel_carrier $inst $channel_ports]
  if {$carrier < 0} continue
  dict incr channel_cells $carrier
  if {![dict exists $pairs $carrier 0] || ![dict exists $pairs $carrier 1]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set bottom [[[dict get $pairs $carrier 0] getBBox] yMin]
  set top [[[dict get $pairs $carrier 1] getBBox] yMax]
  if {$x >= [$core xMin] && $x < [$core xMax] && $y >= $bottom && $y < $top} continue
  set place [place_of $x $y]
  dict lappend outside $carrier [list [$inst getName] [um $x] [um $y] $place]
  if {[regexp {^(?:channel|the spine beside carrier) (\d+)$} $place -> host]} {
    dict incr intruders "$host $carrier"
  }
}
if {![dict size $channel_cells] && [llength $macros]} {
  fail "no channel cells named g_carrier\[N\].u_channel.*"
}
foreach carrier [lsort -integer [dict keys $outside]] {
  set cells [dict get $outside $carrier]
  set places [dict create]
  foreach cell $cells {
    dict incr places [lindex $cell 3]
  }
  set summary {}
  dict for {place count} $places {
    lappend summary "$count in $place"
  }
  fail [format "carrier %d: %d of %d channel cells lie outside its channel and spine (%s)" $carrier \
    [llength $cells] [dict get $channel_cells $carrier] [join $summary ", "]]
  foreach cell [lrange $cells 0 9] {
    lassign $cell name x y place
    puts [format "     %s at (%.1f, %.1f) um in %s" $name $x $y $place]
  }
  if {[llength $cells] > 10} {
    puts "     and [expr {[llength $cells] - 10}] more"
  }
}
foreach key [lsort -dictionary [dict keys $intruders]] {
  set count [dict get $intruders $key]
  lassign $key host carrier
  fail "carrier $host's channel and spine hold $count of carrier $carrier's channel cells"
}
if {[dict size $channel_cells] && ![dict size $outside]} {
  set total [tcl::mathop::+ {*}[dict values $channel_cells]]
  pass "all $total channel cells lie in their own carrier's channel or the spine beside its pair"
}

# PINS
proc edge_of {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} { return west }
      if {[$box xMax] == [$die xMax]} { return east }
      if {[$box yMin] == [$die yMin]} { return south }
      if {[$box yMax] == [$die yMax]} { return north }
      return inside
    }
  }
  return unplaced
}
set sides {
  ingress west {s_axis_* pkt_clk pkt_rst_n}
  composite east {duc_* core_clk core_rst_n}
  control south {s_axil_* irq axil_clk axil_rst_n}
  test south {scan_* test_mode}
}
set claimed {}
foreach {interface side patterns} $sides {
  set count 0
  set misses 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} continue
    lappend claimed $name
    incr count
    set edge [edge_of $bterm]
    if {$edge ne $side} {
      fail "$interface pin $name is on the $edge edge, expected $side"
      incr misses
      continue
    }
    if {$side in {west east}} {
      set y [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] yMin]
      if {$y < $center_bottom || $y > $center_top} {
        fail "$interface pin $name at y [um $y] is outside the center band"
        incr misses
      }
    }
  }
  if {$count == 0} {
    fail "no $interface pins"
  } elseif {$misses == 0} {
    pass "$count $interface pins on the $side edge"
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $claimed} continue
  fail "pin $name belongs to no interface"
}

# SUPPLY PINS
set supply_layer_object [[ord::get_db_tech] findLayer $supply_layer]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    fail "no $net_name pin"
    continue
  }
  set heights {}
  set good 1
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set center_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {$layer ne $supply_layer || [um [$box getDX]] < 20.0 || [um [$box getDY]] < 20.0 \
          || abs($center_x - $die_width / 2) > 1.0} {
        fail [format "%s pin shape on %s, %.1f x %.1f um at x %.1f, is not a 20 um square on %s at the center line" \
          $net_name $layer [um [$box getDX]] [um [$box getDY]] $center_x $supply_layer]
        set good 0
      }
      set covered 0
      foreach swire [[$bterm getNet] getSWires] {
        foreach strap [$swire getWires] {
          if {[$strap getTechLayer] ne $supply_layer_object} continue
          if {[$strap xMin] <= [$box xMin] && [$strap xMax] >= [$box xMax] \
              && [$strap yMin] <= [$box yMin] && [$strap yMax] >= [$box yMax]} {
            set covered 1
          }
        }
      }
      if {!$covered} {
        fail "$net_name pin at y [um [$box yMin]] does not lie on a $net_name strap"
        set good 0
      }
      lappend heights [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $heights] != [llength $tap_fractions]} {
    fail "$net_name has [llength $heights] pin shapes, expected [llength $tap_fractions]"
    continue
  }
  set heights [lsort -real $heights]
  foreach height $heights fraction $tap_fractions {
    set tap [expr {$die_height * $fraction}]
    set offset [expr {$height - $tap}]
    if {($net_name eq "VDD" && ($offset <= 0 || $offset > 30)) || ($net_name eq "VSS" && ($offset >= 0 || $offset < -30))} {
      fail [format "%s pin at %.1f um is not just %s of the tap at %.1f um" $net_name $height \
        [expr {$net_name eq "VDD" ? "north" : "south"}] $tap]
      set good 0
    }
  }
  if {$good} {
    pass "$net_name pins: five 20 um squares on $supply_layer at the center line, [expr {$net_name eq "VDD" ? "north" : "south"}] of each tap"
  }
}

# LAYERS
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer TopMetal1] getRoutingLevel]
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
  foreach layer $layers {
    set object [$tech findLayer $layer]
    if {$object eq "NULL" || [$object getRoutingLevel] < 1 || [$object getRoutingLevel] > $top_signal} {
      fail "flow routes $kind nets on $layer, outside Metal1 to TopMetal1"
    }
  }
}
if {$supply_layer ne "TopMetal2"} {
  fail "flow puts the supply pins on $supply_layer, not TopMetal2"
}
set intruders 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $supply_layer_object} {
        incr intruders
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] \
          && [$decoder getLayer] eq $supply_layer_object} {
        incr intruders
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $supply_layer_object} {
          incr intruders
        }
      }
    }
  }
}
if {$intruders} {
  fail "$intruders signal shapes on $supply_layer"
} else {
  pass "signals on [join $signal_layers { to }], clocks on [join $clock_layers { to }], $supply_layer supply only"
}

# SCAN
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} continue
  if {[$master findMTerm SCD] eq "NULL"} {
    lappend plain [$inst getName]
  } else {
    dict set flops [$inst getName] $inst
  }
}
if {[llength $plain]} {
  fail "[llength $plain] flops are not scan flops, for example [lindex $plain 0]"
} elseif {[dict size $flops] == 0} {
  fail "no scan flops"
} else {
  pass "all [dict size $flops] flops are scan flops"
}

# Loads reached from a net through buffers and delay cells
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set cell [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop [$inst getName]]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
        set out [$inst findITerm X]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}

set domain [dict create]
if {[catch {
  source flow/lib/views.tcl
  read_sdc $sdc_func
  foreach clock {core_clk pkt_clk axil_clk} {
    foreach cell [all_registers -clock $clock -cells] {
      dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
    }
  }
} message]} {
  fail "cannot read the timing views and constraints for the chains' clock domains: $message"
}

set chained [dict create]
set chain_faults 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no scan_in\[$chain\]"
    incr chain_faults
    continue
  }
  set loads [scan_loads [$port getNet]]
  set members {}
  set clocks {}
  set end ""
  while {1} {
    if {[llength $loads] != 1} {
      fail "chain $chain breaks after [llength $members] flops ([lindex $members end]): [llength $loads] scan loads {$loads}"
      incr chain_faults
      break
    }
    lassign [lindex $loads 0] kind name
    if {$kind eq "port"} {
      set end $name
      break
    }
    if {[dict exists $chained $name]} {
      fail "chain $chain meets $name a second time"
      incr chain_faults
      break
    }
    dict set chained $name $chain
    lappend members $name
    if {[dict exists $domain $name] && [dict get $domain $name] ni $clocks} {
      lappend clocks [dict get $domain $name]
    }
    set net [[[dict get $flops $name] findITerm Q] getNet]
    set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
  }
  if {$end eq ""} continue
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain ends at $end"
    incr chain_faults
  }
  if {[llength $clocks] != 1} {
    fail "chain $chain spans clock domains {$clocks}"
    incr chain_faults
  } elseif {$clocks ne [lindex $scan_chain_clocks $chain]} {
    fail "chain $chain runs on $clocks, but the SDCs time its ports on [lindex $scan_chain_clocks $chain]"
    incr chain_faults
  }
  if {[string match *.stage1_q* [lindex $members end]]} {
    fail "chain $chain ends on the synchronizer stage [lindex $members end]"
    incr chain_faults
  }
  puts "     chain $chain: [llength $members] flops on $clocks"
}
set loose [expr {[dict size $flops] - [dict size $chained]}]
if {$loose > 0} {
  fail "$loose scan flops are on no chain"
} elseif {$chain_faults == 0} {
  pass "$scan_chains chains through every scan flop, each in one clock domain, none ending on a first stage"
}

# SPARE CELLS
# Every planned group must be complete and lie in its own region within 40 um of its planned point. Its gates and tie
# cells are dont_touch, each gate input is on its group's tie cell, and its flop is clocked, chained and free. Repair
# may resize a spare flop, so cells are matched by function and not by drive strength.
source flow/lavenham_mcc/spares.tcl
if {[catch {spare_groups $block} planned]} {
  fail "cannot plan the spare groups: $planned"
  set planned {}
}
set region_boxes [dict create]
if {[llength $planned]} {
  foreach region [floorplan_regions $block] {
    dict set region_boxes [lindex $region 0] [lrange $region 2 5]
  }
}
set spare_faults 0
set spare_counts [dict create]
set spare_names [dict create]
set spare_reach [expr {40 * $dbu}]
foreach group $planned {
  lassign $group index region x y
  set insts [dict create]
  set missing {}
  dict for {role master} $spare_cells {
    set inst [$block findInst spare_${index}_$role]
    dict set spare_names spare_${index}_$role 1
    if {$inst eq "NULL" || [regsub {_\d+$} [[$inst getMaster] getName] {}] ne [regsub {_\d+$} $master {}]} {
      lappend missing $role
    } else {
      dict set insts $role $inst
    }
  }
  if {![dict size $insts]} {
    fail "spare group $index in $region is missing"
    incr spare_faults
    continue
  }
  if {[llength $missing]} {
    fail "spare group $index in $region lacks [join $missing {, }]"
    incr spare_faults
    continue
  }
  set problems {}
  lassign [dict get $region_boxes $region] x1 y1 x2 y2
  dict for {role inst} $insts {
    set box [$inst getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![$inst isPlaced] || $center_x < $x1 || $center_x >= $x2 || $center_y < $y1 || $center_y >= $y2} {
      lappend problems "$role outside $region"
    } elseif {hypot($center_x - $x, $center_y - $y) > $spare_reach} {
      lappend problems [format "%s %.1f um from the planned point" $role [um [expr {hypot($center_x - $x, $center_y - $y)}]]]
    }
    if {$role ne "flop" && ![$inst isDoNotTouch]} {
      lappend problems "$role not dont_touch"
    }
  }
  foreach {tie loads} $spare_ties {
    set tie_pin [expr {$tie eq "tiehi" ? [lindex $tie_high 1] : [lindex $tie_low 1]}]
    set tie_net [[[dict get $insts $tie] findITerm $tie_pin] getNet]
    foreach {role pin} $loads {
      set iterm [[dict get $insts $role] findITerm $pin]
      if {$tie_net eq "NULL" || [$iterm getNet] ne $tie_net} {
        lappend problems "$role $pin not on $tie"
      }
    }
  }
  set flop [dict get $insts flop]
  if {[$flop isDoNotTouch]} {
    lappend problems "flop dont_touch"
  }
  if {![dict exists $domain [$flop getName]]} {
    lappend problems "flop unclocked"
  }
  if {![dict exists $chained [$flop getName]]} {
    lappend problems "flop on no chain"
  }
  if {[llength $problems]} {
    fail "spare group $index in $region: [join $problems {, }]"
    incr spare_faults
    continue
  }
  dict incr spare_counts [expr {[string match "channel *" $region] ? "channels" : $region}]
}
set strays 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $spare_names [$inst getName]]} {
    incr strays
  }
}
if {$strays} {
  fail "$strays spare cells belong to no planned group"
} elseif {[llength $planned] && $spare_faults == 0} {
  set summary {}
  dict for {region count} $spare_counts {
    lappend summary "$region $count"
  }
  pass "[llength $planned] spare groups complete and tied, in their regions ([join $summary {, }])"
}

# VERDICT
if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures findings"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
