# CLOCK BRANCH TRIM
# A branch head, a channel mouth or a clock gate, whose registers arrive on average more than threshold ns before
# their clock's mean at slow gets a chain of sg13g2_buf_4 at its clock input, each about 0.105 ns at slow. The
# buffers are made in the database, because the resizer's own insertion crashes in the detailed placer's macro
# check, and after every repair, because the resizer reads an inconsistent parasitics state (EST-0104) once the
# database has been edited. A net must not share its buffer's name, or the netlist cannot be read back (Yosys stops
# on the clash). The caller legalizes the new cells and routes the changed nets. Returns the number of buffers.
proc trim_clock_branches {prefix threshold} {
  set block [ord::get_db_block]
  set trim_cell [[ord::get_db] findMaster sg13g2_buf_4]
  set trims 0
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set all {}
    set branches [dict create]
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} continue
      lappend all [dict get $corners slow]
      dict lappend branches [branch_head $pin] [dict get $corners slow]
    }
    if {![llength $all]} continue
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    dict for {head arrivals} $branches {
      set offset [expr {([tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean) * 1e9}]
      # The head is named as the timer names it, without the database's escapes.
      set head_cell [get_cells -quiet $head]
      if {$offset >= -$threshold || $head_cell eq ""} continue
      set head_inst [sta::sta_to_db_inst $head_cell]
      set input [$head_inst findITerm [expr {[[$head_inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
      set count [expr {int((-$offset - 0.05) / 0.105) + 1}]
      for {set index 0} {$index < $count} {incr index} {
        set index $trims
        while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
          incr index
        }
        set buffer [odb::dbInst_create $block $trim_cell ${prefix}_$index]
        set net [odb::dbNet_create $block ${prefix}_net_$index]
        $net setSigType CLOCK
        set source [$input getNet]
        $input disconnect
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $net
        $input connect $net
        $buffer setLocation {*}[$head_inst getLocation]
        $buffer setPlacementStatus PLACED
        set input [$buffer findITerm A]
        incr trims
      }
      puts [format "clock trim: %s %.3f ns early, %d buffers" $head $offset $count]
    }
  }
  puts "clock trim: $trims buffers"
  return $trims
}

# CLOCK DRIVER SIZES
# The timer checks the clock-path transition limit only while clocks are ideal, so neither the repair nor the tree
# builder holds a built tree to it. Each tree buffer whose worst load pin is over target ns at slow takes the next
# size up, up to sg13g2_buf_16. With resize set, the resizer swaps them, else the database does (after a repair on
# extracted parasitics, which the resizer cannot follow). The caller estimates again, legalizes and routes. Returns
# the number of buffers resized.
proc size_clock_drivers {target resize} {
  set block [ord::get_db_block]
  set next_size {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set resized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $next_size $master]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $target} continue
    set bigger [dict get $next_size $master]
    if {$resize} {
      replace_cell [get_cells [$inst getName]] $bigger
    } else {
      $inst swapMaster [[ord::get_db] findMaster $bigger]
    }
    incr resized
  }
  puts "clock driver sizes: $resized buffers one size up for loads over $target ns at slow"
  return $resized
}

# CLOCK FANOUT
# The tree builder merges H-tree levels that need no wire, so a few tree buffers drive 16 others (run 14: six nets in
# the channel branches), against Liberty's fanout limit of 8. The loads of such a net are split by position into
# groups of at most 8, and each group gets an sg13g2_buf_16 at its centroid. The buffers are made in the database,
# because the resizer's own insertion crashes in the detailed placer's macro check. The caller legalizes the new
# cells and routes the changed nets.
proc split_clock_fanout {prefix} {
  set block [ord::get_db_block]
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
      while {[$block findInst ${prefix}_$index] ne "NULL" ||
             [$block findNet ${prefix}_net_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $split_cell ${prefix}_$index]
      set group_net [odb::dbNet_create $block ${prefix}_net_$index]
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
}
