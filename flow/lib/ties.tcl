# SHARED TIE CELLS
# The floorplan gives every tied input a tie cell of its own, so that global placement puts each beside its load.
# Most of them hold the RESET_B of a register without reset (6,768 of 9,084 tie cells in run 55, 49,000 um2). Once
# the loads are placed, share_ties gathers the loads of each tie kind into groups of at most max_loads that lie
# within radius um of the group's first load, keeps one tie cell a group and removes the rest with their nets. The
# kept cell is the tie of the load nearest the group's centroid and moves to the centroid: the floorplan names a tie
# cell after its load, so a tie named after a channel register stays in that register's channel, where the
# floorplan check and the channel step look for it. The spares' ties (spare_*) and dont_touch cells keep their own.

proc tie_load_groups {loads radius max_loads} {
  # loads: list of {key x y}; returns a list of groups, each a list of keys, nearest first.
  set bins [dict create]
  foreach load $loads {
    lassign $load key x y
    dict lappend bins "[expr {int(floor($x / $radius))}],[expr {int(floor($y / $radius))}]" $load
  }
  set taken [dict create]
  set groups {}
  foreach seed [lsort -real -index 1 [lsort -real -index 2 $loads]] {
    lassign $seed seed_key seed_x seed_y
    if {[dict exists $taken $seed_key]} continue
    set bin_x [expr {int(floor($seed_x / $radius))}]
    set bin_y [expr {int(floor($seed_y / $radius))}]
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set bin "[expr {$bin_x + $dx}],[expr {$bin_y + $dy}]"
        if {![dict exists $bins $bin]} continue
        foreach load [dict get $bins $bin] {
          lassign $load key x y
          if {$key eq $seed_key || [dict exists $taken $key]} continue
          set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
          if {$distance <= $radius} {
            lappend near [list $key $distance]
          }
        }
      }
    }
    set group [list $seed_key]
    dict set taken $seed_key 1
    foreach load [lrange [lsort -real -index 1 [lsort -index 0 $near]] 0 [expr {$max_loads - 2}]] {
      lappend group [lindex $load 0]
      dict set taken [lindex $load 0] 1
    }
    lappend groups $group
  }
  return $groups
}

proc share_ties {cell pin radius max_loads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ties {}
  set loads {}
  set load_iterms [dict create]
  set load_ties [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cell || [string match spare_* [$inst getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [$net isDoNotTouch]} continue
    lappend ties $inst
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      # A macro pin lies far from its macro's center, so loads are placed by their pins.
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set key [llength $loads]
      lappend loads [list $key [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      dict set load_iterms $key $iterm
      dict set load_ties $key $inst
    }
  }
  if {![llength $ties]} {
    error "share_ties: no $cell cell to share"
  }
  set groups [tie_load_groups $loads $radius $max_loads]
  if {[llength $groups] > [llength $ties]} {
    error "share_ties: [llength $groups] groups for [llength $ties] $cell cells"
  }
  set kept [dict create]
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach key $group {
      lassign [lindex $loads $key] key x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set center_x [expr {$sum_x / [llength $group]}]
    set center_y [expr {$sum_y / [llength $group]}]
    set by_distance {}
    foreach key $group {
      lassign [lindex $loads $key] key x y
      lappend by_distance [list $key [expr {abs($x - $center_x) + abs($y - $center_y)}]]
    }
    set tie ""
    foreach candidate [lsort -real -index 1 [lsort -integer -index 0 $by_distance]] {
      set inst [dict get $load_ties [lindex $candidate 0]]
      if {![dict exists $kept [$inst getName]]} {
        set tie $inst
        break
      }
    }
    if {$tie eq ""} {
      error "share_ties: no free $cell cell among the ties of a group of [llength $group] inputs"
    }
    dict set kept [$tie getName] 1
    set net [[$tie findITerm $pin] getNet]
    foreach key $group {
      set iterm [dict get $load_iterms $key]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set box [$tie getBBox]
    $tie setLocation [expr {round($center_x * $dbu) - [$box getDX] / 2}] \
      [expr {round($center_y * $dbu) - [$box getDY] / 2}]
  }
  set spare_ties {}
  foreach tie $ties {
    if {![dict exists $kept [$tie getName]]} {
      lappend spare_ties $tie
    }
  }
  set removed_area 0.0
  foreach tie $spare_ties {
    set net [[$tie findITerm $pin] getNet]
    if {[llength [$net getITerms]] != 1} {
      error "share_ties: [$tie getName] still drives [expr {[llength [$net getITerms]] - 1}] inputs"
    }
    set master [$tie getMaster]
    set removed_area [expr {$removed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  puts [format "ties: %s, %d inputs on %d cells, %d removed (%.0f um2)" $cell [llength $loads] [llength $groups] \
    [llength $spare_ties] $removed_area]
}
