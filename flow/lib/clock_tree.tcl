# CLOCK TREE REPAIR ON A ROUTED DATABASE
# The SDCs limit the slew on clock paths to 0.150 ns (set_max_transition -clock_path), and the timer checks that limit
# only while clocks are ideal, so neither the tree builder nor the resizer holds a built tree to it. These procedures
# read every clock-tree pin on the extracted parasitics at slow and mend each net whose worst input pin is over the
# target:
# - a buffer smaller than sg13g2_buf_16 takes the next size;
# - an sg13g2_buf_16 keeps its near loads; a single load over the target gets a chain of sg13g2_buf_16 on the way, one
#   every 450 um or less, and several loads over it get a copy of the driver at their centroid, fed from the driver's
#   own input, so that they keep their level of the tree; where every load is over, the copy takes the half of the
#   loads along the net's longer extent that lies farther from the driver; a copy more than 450 um from the driver
#   of its input is fed through a chain as a single load is;
# - any other driver, such as a clock gate (sg13g2_slgcp_1, one size only), gets an sg13g2_buf_8 beside its output,
#   which then drives the net. The gate's output slew follows its load: 0.163 ns at 0.0234 pF at slow, which an
#   sg13g2_buf_16 head 40 um away makes. A gate whose head gets a copy is buffered so too.
# The cells are made in the database, which the resizer then cannot follow (EST-0104), so the caller runs these after
# any repair, legalizes the new and resized cells and routes the changed nets.

# Clock nets whose worst input pin reads over target ns, each as {net worst {iterm slew ...}}.
proc clock_tree_misses {target} {
  set misses {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      error "clock tree: the timer has no net [$net getName]"
    }
    set worst 0.0
    set loads {}
    foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction==input"] {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        error "clock tree: no slew at [get_full_name $pin]"
      }
      lappend loads [sta::sta_to_db_pin $pin] $slew
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst > $target} {
      lappend misses [list $net $worst $loads]
    }
  }
  return [lsort -real -decreasing -index 1 $misses]
}

# Prints each clock-tree net over target ns, worst first, and returns their count.
proc report_clock_tree_misses {title target} {
  set misses [clock_tree_misses $target]
  foreach miss $misses {
    lassign $miss net worst loads
    set driver [$net getFirstOutput]
    set cell [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
    puts [format "clock tree: %s %s %.3f ns at slow, %d loads, driver %s" $title [$net getName] $worst \
      [expr {[llength $loads] / 2}] $cell]
  }
  puts [format "clock tree: %s %d nets over %.3f ns at slow" $title [llength $misses] $target]
  return [llength $misses]
}

# A new instance of master with a name from prefix and a new clock net, neither of which exists yet.
proc clock_tree_cell {prefix master} {
  global clock_tree_index
  set block [ord::get_db_block]
  if {![info exists clock_tree_index]} {
    set clock_tree_index 0
  }
  while {[$block findInst ${prefix}_$clock_tree_index] ne "NULL" ||
         [$block findNet ${prefix}_net_$clock_tree_index] ne "NULL"} {
    incr clock_tree_index
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$clock_tree_index]
  set net [odb::dbNet_create $block ${prefix}_net_$clock_tree_index]
  $net setSigType CLOCK
  incr clock_tree_index
  return [list $inst $net]
}

# Moves the loads onto a chain of sg13g2_buf_16 from the driver at driver_x, driver_y: a single load gets its buffers
# on the way, one every 450 um or less, since one at the load would leave the long wire on the driver's net; several
# get a chain whose last buffer stands at their centroid. Returns the number of buffers.
proc clock_tree_chain {prefix net loads driver_x driver_y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  set reach [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
  if {[llength $loads] == 1} {
    set count [expr {max(1, int(ceil($reach / 450.0)) - 1)}]
    set steps [expr {$count + 1}]
  } else {
    set count [expr {max(1, int(ceil($reach / 450.0)))}]
    set steps $count
  }
  set upstream $net
  for {set step 1} {$step <= $count} {incr step} {
    lassign [clock_tree_cell $prefix sg13g2_buf_16] buffer chain_net
    set fraction [expr {double($step) / $steps}]
    $buffer setLocation [expr {round($driver_x + ($x - $driver_x) * $fraction)}] \
      [expr {round($driver_y + ($y - $driver_y) * $fraction)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm X] connect $chain_net
    set upstream $chain_net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $upstream
  }
  return $count
}

# Gives the clock gate or other cell that drives net an sg13g2_buf_8 beside its output, which takes over every load
# that the net has now. A net whose one load is a buffer smaller than sg13g2_buf_16 is left as it is. Returns 1 for a
# new buffer.
proc clock_tree_drive {prefix net} {
  set driver [[$net getFirstOutput] getInst]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] in
      {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}} {
    return 0
  }
  lassign [clock_tree_cell $prefix sg13g2_buf_8] buffer buffer_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffer_net
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  puts "clock tree: [$net getName], [$driver getName] gets sg13g2_buf_8 [$buffer getName] at its output"
  return 1
}

# Mends every clock net over target ns at slow once, as the header says. Trunk buffers, whose mirrors must stay
# matched, and nets driven by a port are left alone. Returns the number of nets changed.
proc repair_clock_tree {prefix target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set next_size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
    sg13g2_buf_8 sg13g2_buf_16}
  set buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set changed 0
  foreach miss [clock_tree_misses $target] {
    lassign $miss net worst loads
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts [format "clock tree: %s %.3f ns is driven by a port, left alone" [$net getName] $worst]
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match trunk_* [$inst getName]]} {
      puts [format "clock tree: %s %.3f ns is a trunk net, left alone" [$net getName] $worst]
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    if {[dict exists $next_size $master]} {
      set bigger [dict get $next_size $master]
      $inst swapMaster [[ord::get_db] findMaster $bigger]
      puts [format "clock tree: %s %.3f ns, %s %s to %s" [$net getName] $worst [$inst getName] $master $bigger]
    } elseif {$master eq "sg13g2_buf_16"} {
      set over {}
      set all {}
      foreach {iterm slew} $loads {
        lappend all $iterm
        if {$slew > $target} {
          lappend over $iterm
        }
      }
      if {[llength $over] == 1 && [llength $all] > 1 || [llength $all] == 1} {
        set count [clock_tree_chain $prefix $net $over $driver_x $driver_y]
        puts [format "clock tree: %s %.3f ns, 1 of %d loads on a chain of %d" [$net getName] $worst [llength $all] \
          $count]
      } else {
        if {[llength $over] == [llength $all]} {
          # The half farther from the driver along the longer extent.
          set xs {}
          set ys {}
          set placed {}
          foreach iterm $all {
            lassign [$iterm getAvgXY] found x y
            lappend placed [list $x $y $iterm]
            lappend xs $x
            lappend ys $y
          }
          set axis [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >=
            [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] ? 1 : 0}]
          set from [expr {$axis ? $driver_y : $driver_x}]
          set placed [lsort -real -index 0 [lmap item $placed {list [expr {abs([lindex $item $axis] - $from)}] \
            [lindex $item 2]}]]
          set over [lmap item [lrange $placed [expr {[llength $placed] / 2}] end] {lindex $item 1}]
        }
        set input [[$inst findITerm A] getNet]
        lassign [clock_tree_cell $prefix sg13g2_buf_16] copy copy_net
        set sum_x 0
        set sum_y 0
        foreach iterm $over {
          lassign [$iterm getAvgXY] found x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          $iterm disconnect
          $iterm connect $copy_net
        }
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $copy_net
        $copy setLocation [expr {$sum_x / [llength $over]}] [expr {$sum_y / [llength $over]}]
        $copy setPlacementStatus PLACED
        puts [format "clock tree: %s %.3f ns, %d of %d loads on a copy of %s, %s" [$net getName] $worst \
          [llength $over] [llength $all] [$inst getName] [$copy getName]]
        # A copy more than 450 um from the driver of its input would put the long wire on that net (run 59: two
        # south-band registers of a north leaf took a copy 1,500 um from it, and the net above read 0.367 ns), so it
        # takes the chain that a single far load takes.
        set above [$input getFirstOutput]
        if {$above ne "NULL"} {
          lassign [$above getAvgXY] found above_x above_y
          lassign [[$copy findITerm A] getAvgXY] found copy_x copy_y
          set reach [expr {(abs($copy_x - $above_x) + abs($copy_y - $above_y)) / double($dbu)}]
          if {$reach > 450.0} {
            set count [clock_tree_chain $prefix $input [list [$copy findITerm A]] $above_x $above_y]
            puts [format "clock tree: %s lies %.0f um from the driver of %s, a chain of %d" [$copy getName] $reach \
              [$input getName] $count]
          }
        }
        # A gate that now drives two heads gets its own buffer.
        set above [$input getFirstOutput]
        if {$above ne "NULL" && [[[$above getInst] getMaster] getName] ni $buffers} {
          clock_tree_drive $prefix $input
        }
      }
    } else {
      clock_tree_drive $prefix $net
    }
    incr changed
  }
  puts "clock tree: $changed nets mended"
  return $changed
}

# REGISTER TRIM
# The branch trim (trim_clock_branches) delays a whole branch below a gate, mouth or tap. Registers that the tree
# builder hung one level short, on a net above the leaf level, arrive early inside their branch and have no head of
# their own (run 53: eight axil_clk registers on clkbuf_4_*__f_axil_clk_regs 0.24 ns before the clock's mean at slow,
# behind the port). Each register more than threshold ns before its clock's mean at slow, whose branch head the branch
# trim does not take, moves with the others of its net onto a chain of sg13g2_buf_4 at their centroid, one buffer for
# every 0.105 ns of their mean offset as the branch trim counts. The arrivals are read before any edit, so this runs
# ahead of the branch trim. Returns the number of buffers.
proc trim_early_registers {prefix threshold} {
  set block [ord::get_db_block]
  set made 0
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set all {}
    set heads [dict create]
    set offsets [dict create]
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} continue
      lappend all [dict get $corners slow]
      dict lappend heads [branch_head $pin] [dict get $corners slow]
    }
    if {![llength $all]} continue
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    # Heads that the branch trim takes: cells whose registers are early on average.
    set trimmed {}
    dict for {head arrivals} $heads {
      set offset [expr {([tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean) * 1e9}]
      if {$offset < -$threshold && [get_cells -quiet $head] ne ""} {
        lappend trimmed $head
      }
    }
    set groups [dict create]
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} continue
      set offset [expr {([dict get $corners slow] - $mean) * 1e9}]
      if {$offset >= -$threshold || [branch_head $pin] in $trimmed} continue
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend groups [[$iterm getNet] getName] [list $iterm $offset]
    }
    dict for {name members} $groups {
      set net [$block findNet $name]
      set offset [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
      set count [expr {int((-$offset - 0.05) / 0.105) + 1}]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign [[lindex $member 0] getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $members]}]
      set y [expr {$sum_y / [llength $members]}]
      set upstream $net
      for {set step 0} {$step < $count} {incr step} {
        lassign [clock_tree_cell $prefix sg13g2_buf_4] buffer chain_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm X] connect $chain_net
        set upstream $chain_net
        incr made
      }
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $upstream
      }
      puts [format "clock register trim: %d %s registers on %s %.3f ns early, %d buffers" [llength $members] $clock \
        $name $offset $count]
    }
  }
  puts "clock register trim: $made buffers"
  return $made
}
