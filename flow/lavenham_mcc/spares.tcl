# GROUP CONTENTS
# NAND2 and NOR2 are drive 2, so that every gate of a group drives about 100 fF or more at slow within the 0.70 ns
# slew limit. At drive 1 they reach only 75 and 53 fF. The flop is the flow's own scan flop.
# At a pitch of 220 um the bands and spines took 65 groups, and all 77 took 0.31 points of utilization, which would
# have left release 1.1's routed design (53.61%) 0.08 points under its limit. 260 um gives 48 there, 60 in all, and
# 0.24 points at placement.
set spare_pitch 260.0
set spare_end_margin 40.0                ;# from the core's east edge to a channel's east group
set spare_cells {
  nand2_0 sg13g2_nand2_2
  nand2_1 sg13g2_nand2_2
  nor2_0  sg13g2_nor2_2
  nor2_1  sg13g2_nor2_2
  inv_0   sg13g2_inv_1
  inv_1   sg13g2_inv_1
  a21o    sg13g2_a21o_1
  mux2    sg13g2_mux2_1
  buf     sg13g2_buf_4
  flop    sg13g2_sdfrbpq_1
}
lappend spare_cells tielo_0 [lindex $tie_low 0] tielo_1 [lindex $tie_low 0] tiehi [lindex $tie_high 0]

# Inputs on each tie cell. The NAND2 inputs share the flop's reset tie, so that three tie cells hold a group's
# nineteen inputs within Liberty's fanout limit of 8.
set spare_ties {
  tielo_0 {nor2_0 A nor2_0 B nor2_1 A nor2_1 B inv_0 A inv_1 A buf A flop D}
  tielo_1 {a21o A1 a21o A2 a21o B1 mux2 A0 mux2 A1 mux2 S}
  tiehi   {nand2_0 A nand2_0 B nand2_1 A nand2_1 B flop RESET_B}
}
set spare_rows {
  {flop tiehi nand2_0 nand2_1 buf}
  {nor2_0 nor2_1 inv_0 inv_1 tielo_0 a21o tielo_1 mux2}
}

# Returns {index region x y} for each planned group, in database units, from south to north. Bands and spines take
# a grid of about the pitch, half a pitch in from their edges, and each channel a group at its middle and one at its
# east end.
proc spare_groups {block} {
  global spare_pitch spare_end_margin
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {$spare_pitch * $dbu}]
  set margin [expr {30 * $dbu}]
  set fences {}
  foreach region [$block getRegions] {
    lappend fences {*}[$region getBoundaries]
  }
  set groups {}
  foreach region [floorplan_regions $block] {
    lassign $region name kind x1 y1 x2 y2
    switch $kind {
      band - spine {
        set columns [expr {max(1, round(($x2 - $x1) / $pitch))}]
        set rows [expr {max(1, round(($y2 - $y1) / $pitch))}]
        for {set row 0} {$row < $rows} {incr row} {
          for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round($x1 + ($column + 0.5) * ($x2 - $x1) / $columns)}]
            set y [expr {round($y1 + ($row + 0.5) * ($y2 - $y1) / $rows)}]
            # A point on the BIST controller's fence moves west of it.
            foreach fence $fences {
              if {$x > [$fence xMin] - $margin && $x < [$fence xMax] + $margin &&
                  $y > [$fence yMin] - $margin && $y < [$fence yMax] + $margin} {
                set x [expr {[$fence xMin] - $margin}]
              }
            }
            lappend groups [list $name $x $y]
          }
        }
      }
      channel {
        set y [expr {($y1 + $y2) / 2}]
        lappend groups [list $name [expr {($x1 + $x2) / 2}] $y]
        lappend groups [list $name [expr {round($x2 - $spare_end_margin * $dbu)}] $y]
      }
    }
  }
  set planned {}
  set index 0
  foreach group [lsort -integer -index 2 [lsort -integer -index 1 $groups]] {
    lappend planned [list $index {*}$group]
    incr index
  }
  return $planned
}

# Returns the core row that holds the span x1 to x2 at height y, or NULL.
proc spare_row {block x1 x2 y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] <= $x1 && [$box xMax] >= $x2} {
      return $row
    }
  }
  return NULL
}

proc place_spares {block} {
  global spare_cells spare_ties spare_rows scan_chain_clocks tie_low tie_high
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]

  # Functional registers by clock
  set registers {}
  foreach clock [lsort -unique $scan_chain_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
    }
  }
  if {![llength $registers]} {
    error "spares: no clocked registers to take a clock from"
  }

  set fences {}
  foreach region [$block getRegions] {
    lappend fences {*}[$region getBoundaries]
  }

  set counts [dict create]
  set untouched {}
  foreach group [spare_groups $block] {
    lassign $group index region x y

    # Clock of the nearest register
    set closest ""
    foreach register $registers {
      lassign $register register_x register_y clock
      set distance [expr {hypot($register_x - $x, $register_y - $y)}]
      if {$closest eq "" || $distance < $closest} {
        set closest $distance
        set group_clock $clock
      }
    }
    set clock_port [$block findBTerm $group_clock]
    if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
      error "spares: no port net for $group_clock"
    }

    # Cells
    set insts [dict create]
    dict for {role master_name} $spare_cells {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master spare_${index}_$role]
      if {$inst eq "NULL"} {
        error "spares: cannot create spare_${index}_$role"
      }
      dict set insts $role $inst
    }

    # Ties
    foreach {tie loads} $spare_ties {
      set tie_inst [dict get $insts $tie]
      # A net must not share its tie cell's name, or the netlist cannot be read back (run 37: Yosys stopped on
      # spare_0_tiehi, and sign-off's power, drop and parasitics checks with it).
      set net [odb::dbNet_create $block spare_${index}_${tie}_net]
      $net setSigType SIGNAL
      set tie_cell [expr {$tie eq "tiehi" ? $tie_high : $tie_low}]
      [$tie_inst findITerm [lindex $tie_cell 1]] connect $net
      foreach {role pin} $loads {
        set iterm [[dict get $insts $role] findITerm $pin]
        if {$iterm eq "NULL"} {
          error "spares: [dict get $spare_cells $role] has no pin $pin"
        }
        $iterm connect $net
      }
    }
    [[dict get $insts flop] findITerm CLK] connect [$clock_port getNet]

    # Two rows, centered on the planned point, two sites between cells for the placement padding
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set base_y [expr {$y - $row_height / 2}]
    foreach roles $spare_rows {
      set width [expr {2 * $site_width * ([llength $roles] - 1)}]
      foreach role $roles {
        incr width [[[dict get $insts $role] getMaster] getWidth]
      }
      set row [spare_row $block [expr {$x - $width / 2}] [expr {$x + $width / 2}] $base_y]
      if {$row eq "NULL"} {
        error [format "spares: group %d in %s has no row at (%.2f, %.2f)" $index $region \
          [expr {$x / double($dbu)}] [expr {$base_y / double($dbu)}]]
      }
      set origin_x [lindex [$row getOrigin] 0]
      set left [expr {$origin_x + ($x - $width / 2 - $origin_x) / $site_width * $site_width}]
      set bottom [[$row getBBox] yMin]
      foreach fence $fences {
        if {$left < [$fence xMax] && $left + $width > [$fence xMin] && $bottom < [$fence yMax] \
            && $bottom + $row_height > [$fence yMin]} {
          error "spares: group $index lies in a placement fence"
        }
      }
      foreach role $roles {
        set inst [dict get $insts $role]
        $inst setOrient [$row getOrient]
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        set left [expr {$left + [[$inst getMaster] getWidth] + 2 * $site_width}]
      }
      set base_y [expr {$base_y + $row_height}]
    }

    dict for {role inst} $insts {
      if {$role ne "flop"} {
        lappend untouched $inst
      }
    }
    dict incr counts "$region, $group_clock"
  }

  # Supplies first, because global_connect skips dont_touch cells
  global_connect
  foreach inst $untouched {
    $inst setDoNotTouch 1
  }

  dict for {key count} $counts {
    puts "spares: $count groups in $key"
  }
}
