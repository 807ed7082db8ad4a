# CLOCK LOAD SPLITS
# A tree buffer that is already an sg13g2_buf_16 can take no bigger size, and some still miss 150 ps at slow on
# their routed loads: the tree builder let one drive eight level buffers of a register bank group spread over 390 um
# (run 30: clkbuf_3_*_0_u_regs.g_carrier[5].group_clk/A at 0.17 to 0.18 ns), or one load 850 to 1,180 um away
# (clkbuf_leaf_4_pkt_clk/A, clkbuf_leaf_1_core_clk/A). Each such net's loads are split into two groups along their
# longer extent, each group driven by an sg13g2_buf_16 at its centroid, and a group of a single load gets its
# buffer half-way from the driver.
# The buffers are made in the database; the caller legalizes and routes. Returns the number of buffers.
proc split_clock_loads {prefix target} {
  # A buffer that an earlier split made is not split again, so that no branch gains a level in every round, and a
  # trunk buffer is never split, so that its mirrors stay matched.
  set prefix_root [regsub {_[0-9]+$} $prefix ""]
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster sg13g2_buf_16]
  set added 0
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_16" || [string match ${prefix_root}* [$inst getName]]
        || [string match trunk_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $target} {
      lappend nets [list $inst $net $worst]
    }
  }
  foreach item $nets {
    lassign $item driver net worst
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
      lappend xs $x
      lappend ys $y
    }
    if {![llength $loads]} continue
    if {[llength $loads] == 1} {
      set groups [list $loads]
    } else {
      set axis [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >=
        [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] ? 1 : 0}]
      set loads [lsort -integer -index $axis $loads]
      set half [expr {[llength $loads] / 2}]
      set groups [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
    }
    lassign [[$driver findITerm X] getAvgXY] found driver_x driver_y
    foreach group $groups {
      set index $added
      while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $cell ${prefix}_$index]
      set group_net [odb::dbNet_create $block ${prefix}_net_$index]
      $group_net setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y iterm
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm disconnect
        $iterm connect $group_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $group_net
      # A group of one load gets its buffer on the way from the driver: at the load itself it would leave the long
      # wire on the driver's net (run 31: four nets took a level in every round so). Half-way left 510 um after the
      # buffer on run 32's one pin over 150 ps (clkbuf_leaf_7_core_clk/A, 0.154 ns at slow), so a load farther than
      # 900 um gets a buffer every 450 um or less.
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      if {[llength $group] > 1} {
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
        continue
      }
      set reach [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double([$block getDbUnitsPerMicron])}]
      set count [expr {max(1, int(ceil($reach / 450.0)) - 1)}]
      for {set step $count} {$step >= 1} {incr step -1} {
        set fraction [expr {double($step) / ($count + 1)}]
        $buffer setLocation [expr {round($driver_x + ($x - $driver_x) * $fraction)}] \
          [expr {round($driver_y + ($y - $driver_y) * $fraction)}]
        $buffer setPlacementStatus PLACED
        incr added
        if {$step == 1} break
        # The next buffer nearer the driver drives this one.
        set index $added
        while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
          incr index
        }
        set upstream [odb::dbInst_create $block $cell ${prefix}_$index]
        set upstream_net [odb::dbNet_create $block ${prefix}_net_$index]
        $upstream_net setSigType CLOCK
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $upstream_net
        [$upstream findITerm X] connect $upstream_net
        [$upstream findITerm A] connect $net
        set buffer $upstream
      }
    }
    puts [format "clock load split: %s at %.3f ns, %d loads, %d buffers" [$net getName] $worst [llength $loads] \
      [llength $groups]]
  }
  puts "clock load split: $added buffers"
  return $added
}
