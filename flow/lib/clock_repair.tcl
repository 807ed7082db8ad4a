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
