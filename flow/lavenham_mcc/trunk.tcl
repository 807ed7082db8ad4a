# CLOCK TRUNKS
# core_clk and pkt_clk get a designed trunk of sg13g2_buf_16 from their pins to a set of taps, and the tree builder
# makes only the local tree below each tap. Every trunk buffer is named trunk_<clock>_..., and taps are
# trunk_<clock>_tap_<place>. The trunk is placed before the tree builder runs, each sink of the clock moves to a
# tap, and the buffers are marked as netlist cells so that the builder leaves them alone.
source scripts/floorplan_regions.tcl

set trunk_cell sg13g2_buf_16
set trunk_feed_length 460.0        ;# longest two-pin trunk segment, um
set trunk_first_length 200.0       ;# distribution point to the first buffer of each spine branch, um
set trunk_run_length 450.0         ;# longest segment on a spine branch's run to its fork, um
set trunk_tap_capacity 500         ;# sinks of one tap, so that every local tree has the same depth
set trunk_spine_fraction(core_clk) 0.50
set trunk_spine_fraction(pkt_clk) 0.40

proc trunk_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Makes one trunk buffer at x y (um), driven by the net from, and returns its output net.
proc trunk_buffer {name x y from} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::trunk_cell]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $from
  [$inst findITerm X] connect $net

  # The buffer goes on the row and site nearest to x y, east of any trunk buffer already there, and stays put: left
  # to the legalizer, taps in the full south spine moved up to 270 um, one into channel 0 (run 34).
  set want_x [expr {[trunk_um $x] - [$master getWidth] / 2}]
  set want_y [expr {[trunk_um $y] - [$master getHeight] / 2}]
  set row_found ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$want_y >= [$box yMin] - [$box dy] / 2 && $want_y < [$box yMax] - [$box dy] / 2} {
      set row_found $row
      break
    }
  }
  if {$row_found eq ""} {
    error "trunk: no row at $x $y for $name"
  }
  set box [$row_found getBBox]
  set site [[$row_found getSite] getWidth]
  # Two sites apart leave room for the placement padding of one site on either side.
  set want_x [expr {min(max($want_x, [$box xMin] + 2 * $site), [$box xMax] - [$master getWidth] - 2 * $site)}]
  set left [expr {[$box xMin] + ($want_x - [$box xMin]) / $site * $site}]
  while {1} {
    set clash 0
    foreach other $::trunk_boxes {
      lassign $other other_left other_bottom other_right
      if {$other_bottom == [$box yMin] && $left < $other_right + 2 * $site &&
          $left + [$master getWidth] + 2 * $site > $other_left} {
        set clash 1
        set left [expr {$other_right + 2 * $site}]
      }
    }
    if {!$clash} break
  }
  lappend ::trunk_boxes [list $left [$box yMin] [expr {$left + [$master getWidth]}]]
  $inst setOrient [$row_found getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus FIRM
  $inst setSourceType NETLIST
  dict set ::trunk_points $name [list $x $y]
  return $net
}

# Returns count points after from on the way to to (um) whose Manhattan path, to included, is length long. Every
# other point steps east or west of the straight line, toward the core's middle, so that a short connection can
# match a longer one in wire as well as in buffers.
proc trunk_fold {from to count length} {
  set core [[ord::get_db_block] getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set side [expr {[lindex $from 0] < $middle ? 1 : -1}]
  lassign $from x0 y0
  lassign $to x1 y1
  set low 0.0
  set high $length
  for {set step 0} {$step < 60} {incr step} {
    set offset [expr {($low + $high) / 2}]
    set points {}
    set total 0.0
    set previous $from
    for {set index 1} {$index <= $count + 1} {incr index} {
      set fraction [expr {double($index) / ($count + 1)}]
      set x [expr {$x0 + ($x1 - $x0) * $fraction}]
      set y [expr {$y0 + ($y1 - $y0) * $fraction}]
      if {$index <= $count} {
        set x [expr {$x + ($index % 2 ? $side * $offset : 0)}]
      }
      set total [expr {$total + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      set previous [list $x $y]
      if {$index <= $count} {
        lappend points [list $x $y]
      }
    }
    if {$total > $length} {
      set high $offset
    } else {
      set low $offset
    }
  }
  return $points
}

# Builds the trunk from the clock's pin to its taps and returns {tap {net x y} ...}.
proc build_trunk {clock} {
  global trunk_feed_length trunk_first_length trunk_run_length trunk_spine_fraction
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set regions [floorplan_regions $block]

  # Regions
  lassign [lsearch -inline -index 0 $regions "center band"] name kind band_left band_bottom band_right band_top
  lassign [lsearch -inline -index 0 $regions "south spine"] name kind spine_left south_bottom spine_right south_top
  set spine_x [expr {($spine_left + ($spine_right - $spine_left) * $trunk_spine_fraction($clock)) / double($dbu)}]
  set center_x [expr {($band_left + $band_right) / 2.0 / $dbu}]
  set center_y [expr {($band_bottom + $band_top) / 2.0 / $dbu}]
  set band_width [expr {($band_right - $band_left) / double($dbu)}]
  set band_height [expr {($band_top - $band_bottom) / double($dbu)}]
  set channels {}
  foreach region $regions {
    lassign $region name kind left bottom right top
    if {$kind eq "channel"} {
      lappend channels [list [lindex $name 1] [expr {($bottom + $top) / 2.0 / $dbu}]]
    }
  }
  set south {}
  set north {}
  foreach channel [lsort -real -index 1 $channels] {
    if {[lindex $channel 1] < $center_y} {
      set south [linsert $south 0 $channel]
    } else {
      lappend north $channel
    }
  }
  if {[llength $south] != 3 || [llength $north] != 3} {
    error "trunk: expected three channels on each side of the center band"
  }

  # Pin buffer and feed to the distribution point
  set bterm [$block findBTerm $clock]
  set port_net [$bterm getNet]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set margin [expr {5 * $dbu}]
  set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin) / double($dbu)}]
  set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin) / double($dbu)}]
  set root [list $spine_x $center_y]
  set loads {}
  foreach iterm [$port_net getITerms] {
    lappend loads $iterm
  }
  set net [trunk_buffer trunk_${clock}_pin $pin_x $pin_y $port_net]
  set feed_length [expr {abs($pin_x - $spine_x) + abs($pin_y - $center_y)}]
  set feeds [expr {int(ceil($feed_length / $trunk_feed_length)) - 1}]
  for {set index 1} {$index <= $feeds} {incr index} {
    set fraction [expr {double($index) / ($feeds + 1)}]
    set net [trunk_buffer trunk_${clock}_feed_$index [expr {$pin_x + ($spine_x - $pin_x) * $fraction}] \
      [expr {$pin_y + ($center_y - $pin_y) * $fraction}] $net]
  }
  set root_net [trunk_buffer trunk_${clock}_root {*}$root $net]

  # Spine branches
  # Each branch runs up or down the spine to the middle pair's height and forks there into three arms of equal
  # length: two to the outer pairs and a folded one back to the middle pair.
  set taps [dict create]
  foreach side {north south} sign {1 -1} {
    lassign [set $side] inner middle outer
    set middle_y [lindex $middle 1]
    set first_y [expr {$center_y + $sign * $trunk_first_length}]
    set net [trunk_buffer trunk_${clock}_${side}_0 $spine_x $first_y $root_net]
    set run [expr {abs($middle_y - $first_y)}]
    set segments [expr {int(ceil($run / $trunk_run_length))}]
    for {set index 1} {$index < $segments} {incr index} {
      set net [trunk_buffer trunk_${clock}_${side}_$index $spine_x \
        [expr {$first_y + ($middle_y - $first_y) * $index / double($segments)}] $net]
    }
    set fork [trunk_buffer trunk_${clock}_${side}_fork $spine_x $middle_y $net]
    set arm [expr {abs([lindex $outer 1] - $middle_y) / 2.0}]
    foreach pair [list $inner $outer] {
      lassign $pair carrier pair_y
      set arm_net [trunk_buffer trunk_${clock}_arm_c$carrier $spine_x [expr {($middle_y + $pair_y) / 2.0}] $fork]
      set tap_net [trunk_buffer trunk_${clock}_tap_c$carrier $spine_x $pair_y $arm_net]
      dict set taps trunk_${clock}_tap_c$carrier [list $tap_net $spine_x $pair_y]
    }
    # The middle arm folds across the spine, toward the side with room, and back to the fork's height.
    set fold_x [expr {$spine_x - $arm >= $spine_left / double($dbu) + 10 ? $spine_x - $arm : $spine_x + $arm}]
    set carrier [lindex $middle 0]
    set arm_net [trunk_buffer trunk_${clock}_arm_c$carrier $fold_x $middle_y $fork]
    set tap_net [trunk_buffer trunk_${clock}_tap_c$carrier $spine_x $middle_y $arm_net]
    dict set taps trunk_${clock}_tap_c$carrier [list $tap_net $spine_x $middle_y]
  }
  set spine_wire [expr {$trunk_first_length + $run + 2 * $arm}]
  set spine_buffers [expr {$segments + 3}]

  # Center band
  if {$clock eq "core_clk"} {
    # An H-tree of four levels over the center band, 16 taps in a 4 x 4 grid. The first level's arms are twice as
    # long as the others, so each gets a repeater half-way, and every path from the distribution point to a tap
    # passes six buffers, as on the spine branches.
    set quarter_x [expr {$band_width / 4}]
    set quarter_y [expr {$band_height / 4}]
    set net [trunk_buffer trunk_${clock}_h0 $center_x $center_y $root_net]
    set index 0
    foreach dx1 {-1 1} {
      set x1 [expr {$center_x + $dx1 * $quarter_x}]
      set level1 [trunk_buffer trunk_${clock}_h1_[expr {$dx1 > 0}] $x1 $center_y $net]
      foreach dy2 {-1 1} {
        set suffix [expr {$dx1 > 0}][expr {$dy2 > 0}]
        set repeater [trunk_buffer trunk_${clock}_h1r_$suffix $x1 [expr {$center_y + $dy2 * $quarter_y / 2}] $level1]
        set y2 [expr {$center_y + $dy2 * $quarter_y}]
        set level2 [trunk_buffer trunk_${clock}_h2_$suffix $x1 $y2 $repeater]
        foreach dx3 {-1 1} {
          set x3 [expr {$x1 + $dx3 * $quarter_x / 2}]
          set level3 [trunk_buffer trunk_${clock}_h3_$suffix[expr {$dx3 > 0}] $x3 $y2 $level2]
          foreach dy4 {-1 1} {
            set y4 [expr {$y2 + $dy4 * $quarter_y / 2}]
            set tap_net [trunk_buffer trunk_${clock}_tap_center_$index $x3 $y4 $level3]
            dict set taps trunk_${clock}_tap_center_$index [list $tap_net $x3 $y4]
            incr index
          }
        }
      }
    }
  } else {
    # pkt_clk's other sinks are the ingress's, at the west of the center band. Two ingress taps, forked like the
    # spine branches, stand above and below their centroid, and the run to the fork is folded to the spine run's
    # length with as many buffers.
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if {$y < $band_bottom || $y > $band_top || $x > $spine_right} continue
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {!$count} {
      error "trunk: no $clock sink in the ingress"
    }
    set fork_x [expr {$sum_x / $count / $dbu}]
    set fork_y [expr {$sum_y / $count / $dbu}]
    set net $root_net
    set index 0
    foreach point [trunk_fold $root [list $fork_x $fork_y] $segments [expr {$trunk_first_length + $run}]] {
      set net [trunk_buffer trunk_${clock}_ingress_$index {*}$point $net]
      incr index
    }
    set fork [trunk_buffer trunk_${clock}_ingress_fork $fork_x $fork_y $net]
    foreach dy {-1 1} place {south north} {
      set arm_net [trunk_buffer trunk_${clock}_arm_ingress_$place $fork_x [expr {$fork_y + $dy * $arm}] $fork]
      set tap_net [trunk_buffer trunk_${clock}_tap_ingress_$place $fork_x [expr {$fork_y + 2 * $dy * $arm}] $arm_net]
      dict set taps trunk_${clock}_tap_ingress_$place [list $tap_net $fork_x [expr {$fork_y + 2 * $dy * $arm}]]
    }
  }
  puts [format "trunk: %s, %d taps, %d buffers, spine paths %.0f um and %d buffers after the distribution point" \
    $clock [dict size $taps] [llength [lsearch -all [dict keys $::trunk_points] trunk_${clock}_*]] $spine_wire \
    $spine_buffers]

  # Sinks to taps
  # Every sink goes to its nearest tap that has room. Sinks whose nearest and second-nearest taps differ most choose
  # first, so a full tap passes on the sinks that lose least by moving.
  set ranked {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set distances {}
    dict for {tap place} $taps {
      lassign $place tap_net tap_x tap_y
      lappend distances [list $tap [expr {abs($x / double($dbu) - $tap_x) + abs($y / double($dbu) - $tap_y)}]]
    }
    set distances [lsort -real -index 1 $distances]
    lappend ranked [list [expr {[lindex $distances 1 1] - [lindex $distances 0 1]}] $iterm $distances]
  }
  set counts [dict create]
  foreach tap [dict keys $taps] {
    dict set counts $tap 0
  }
  foreach item [lsort -real -decreasing -index 0 $ranked] {
    lassign $item regret iterm distances
    foreach choice $distances {
      set tap [lindex $choice 0]
      if {[dict get $counts $tap] < $::trunk_tap_capacity} break
    }
    $iterm disconnect
    $iterm connect [lindex [dict get $taps $tap] 0]
    dict incr counts $tap
  }
  dict for {tap count} $counts {
    puts [format "trunk: %-32s %4d sinks" $tap $count]
  }
  return $taps
}

set trunk_points [dict create]
set trunk_boxes {}
set trunk_taps [dict create]
foreach clock $clock_trunks {
  set trunk_taps [dict merge $trunk_taps [build_trunk $clock]]
}
