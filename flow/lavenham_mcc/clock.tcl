# CLOCK TREE
# Liberty limits every net to a fanout of 8, clock nets included, so a leaf cluster holds at most 8 sinks. Leaves
# are sg13g2_buf_4, which holds a full cluster under the 150 ps clock-pin limit at slow, and the trunk is
# sg13g2_buf_8 every 300 um. The tree builder also takes the root buffer for the level above the clusters in every
# branch, and with sg13g2_buf_16 there an sg13g2_buf_8 drove eight of their inputs (0.13 pF) over 550 to 760 um,
# which missed 150 ps at slow on 216 clock pins of run 21's routed tree, and the tree took 77,000 um2. With
# sg13g2_buf_8 as the root it takes 53,000 um2 (run 25), and the driver sizes below enlarge the roots that need it.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_8
set cts_tree_buffer sg13g2_buf_8
set cts_sink_buffer sg13g2_buf_4
set cts_cluster_size 8
set cts_cluster_diameter 50
set cts_buffer_distance 300

# Macro clusters
# The clock pins of a carrier's two macros face each other across the channel, 80 um apart, so one cluster serves a
# carrier.
set cts_macro_cluster_size 4
set cts_macro_cluster_diameter 120

# CLOCK GATES
# Each clock gate moves to the centroid of its registers, so that its branch starts where its sinks are and the
# tree builder can balance it against the free registers nearby. The enables come from registers and have slack.
set gates 0
foreach gate [get_cells -hierarchical -filter "ref_name==sg13g2_slgcp_1"] {
  set sinks [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $gate -filter "direction==output"]] \
    -filter "direction==input"]
  set sum_x 0
  set sum_y 0
  foreach pin $sinks {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {![llength $sinks]} continue
  set inst [sta::sta_to_db_inst $gate]
  set box [$inst getBBox]
  $inst setLocation [expr {$sum_x / [llength $sinks] - [$box getDX] / 2}] [expr {$sum_y / [llength $sinks] - [$box getDY] / 2}]
  incr gates
}
puts "clock gates: $gates moved to their registers' centroid"

# CHANNEL BRANCHES
# Registers between the macros can be reached from the spine only, through the west mouth of their channel or gap.
# The first pass let the tree join sinks of different channels in one net, whose routes then ran round the macros
# (0.75 pF on one net, 1.5 ns later than the placement estimate). Each channel and gap therefore gets one buffer a
# clock at its mouth, driving every clock pin inside it, and the tree builder builds that branch on its own. The tree
# builder leaves alone a net that drives a buffer it inserted itself, so the mouths are marked as netlist cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_left {}
set macro_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {$macro_left eq "" || [$box xMin] < $macro_left} {
    set macro_left [$box xMin]
  }
  lappend macro_rows [list [$box yMin] [$box yMax]]
}
set macro_rows [lsort -integer -index 0 $macro_rows]
set openings {}
foreach lower [lrange $macro_rows 0 end-1] upper [lrange $macro_rows 1 end] {
  if {[lindex $upper 0] - [lindex $lower 1] <= 100 * $dbu} {
    lappend openings [list [lindex $lower 1] [lindex $upper 0]]
  }
}
set mouth_x [expr {$macro_left / double($dbu) - 8.0}]
# A macro's clock pins sit just inside its edge, so an opening reaches 2 um into the macros on either side.
set pin_reach [expr {2 * $dbu}]
set mouths 0
foreach clock {core_clk pkt_clk axil_clk} {
  set net [[$block findBTerm $clock] getNet]
  set loads [dict create]
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found || $x < $macro_left} continue
    set index 0
    foreach opening $openings {
      if {$y >= [lindex $opening 0] - $pin_reach && $y <= [lindex $opening 1] + $pin_reach} {
        dict lappend loads $index $pin
        break
      }
      incr index
    }
  }
  dict for {index pins} $loads {
    lassign [lindex $openings $index] bottom top
    set mouth_y [expr {($bottom + $top) / 2.0 / $dbu}]
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $cts_tree_buffer \
      -location [list $mouth_x $mouth_y] -buffer_name ${clock}_mouth_$index -net_name ${clock}_mouth_$index
    set mouth [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
    $mouth setSourceType NETLIST
    incr mouths
  }
}
puts "channel branches: $mouths mouth buffers"

# TRUNKS AND LOCAL TREES
# With trunks, the builder makes a tree for each net that it is given and for no other: the taps, the channel
# mouths, every clock gate's output and axil_clk, which has no trunk. Without them it builds every clock from its
# pin.
set cts_options {}
if {[llength $clock_trunks]} {
  source flow/lavenham_mcc/trunk.tcl
  set tree_nets [list [[[$block findBTerm axil_clk] getNet] getName]]
  dict for {tap place} $trunk_taps {
    lappend tree_nets [[lindex $place 0] getName]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    } elseif {[regexp {^[a-z]+_clk_mouth_[0-9]+$} [$inst getName]]} {
      lappend tree_nets [[[$inst findITerm X] getNet] getName]
    }
  }
  puts "local trees: [llength $tree_nets] nets"
  set cts_options [list -clk_nets [join $tree_nets " "]]
}

# The tree builder stops with CTS-0118 when it reaches for sg13g2_inv_8 as a dummy load, so it balances without them.
repair_clock_inverters
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -tree_buf $cts_tree_buffer \
  -sink_clustering_buffer $cts_sink_buffer -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_macro_cluster_size -macro_clustering_max_diameter $cts_macro_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none -repair_clock_nets \
  -dont_use_dummy_load {*}$cts_options

# ROOT BUFFERS AT THE PINS
# The tree builder puts each clock's root buffer at the centre of its sinks, so the port drove 831 um of wire to it
# through the SDC's driving cell, and core_clk's pin, its root buffer and a delay buffer on the same net missed 150
# ps at slow by up to 0.13 ns (run 30). Each clock whose root net reaches more than 100 um from its pin gets an
# sg13g2_buf_16 just inside the core at the pin, which drives the root net's loads. axil_clk's root delay is built
# at its pin below, and a clock with a trunk has its pin buffer already.
set core_box [$block getCoreArea]
foreach clock {core_clk pkt_clk} {
  if {$clock in $clock_trunks} continue
  set bterm [$block findBTerm $clock]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set far 0
  foreach iterm [[$bterm getNet] getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > 100 * $dbu} {
      set far 1
    }
  }
  if {!$far} continue
  set margin [expr {5 * $dbu}]
  set x [expr {min(max($pin_x, [$core_box xMin] + $margin), [$core_box xMax] - $margin)}]
  set y [expr {min(max($pin_y, [$core_box yMin] + $margin), [$core_box yMax] - $margin)}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell sg13g2_buf_16 \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${clock}_pin_root -net_name ${clock}_pin_root
  puts [format "root buffer: %s at its pin (%.1f, %.1f)" $clock [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# GATES BESIDE THEIR ROOT BUFFERS
# An sg13g2_slgcp_1 holds its output under 150 ps at slow only within about 25 um of the sg13g2_buf_16 that roots
# its branch, and the tree builder puts that buffer at the centre of the branch's sinks, up to 160 um from the gate
# (run 21). Each gate therefore moves beside its root buffer.
set gates 0
foreach gate [get_cells -hierarchical -filter "ref_name==sg13g2_slgcp_1"] {
  set inst [sta::sta_to_db_inst $gate]
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} continue
  set box [[lindex $loads 0] getBBox]
  $inst setLocation [expr {[$box xMin] - [[$inst getMaster] getWidth]}] [$box yMin]
  incr gates
}
puts "clock gates: $gates moved beside their root buffers"

# TREE BUFFERS IN THE OPENINGS
# The tree builder puts buffers at geometric points, some of them inside a channel or gap, from where every route
# to sinks outside it runs round a macro (run 21: 1,213 um routed to reach a point 347 um away). Such a buffer moves
# west into the spine at the same height.
source scripts/floorplan_regions.tcl
set opening_boxes {}
foreach region [floorplan_regions $block] {
  lassign $region name kind left bottom right top
  if {$kind in {channel gap}} {
    lappend opening_boxes [list $left $bottom $right $top]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set opening {}
  foreach candidate $opening_boxes {
    lassign $candidate left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      set opening $candidate
      break
    }
  }
  if {![llength $opening]} continue
  lassign $opening left bottom right top
  set outside 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found load_x load_y
    if {$load_x < $left - $pin_reach || $load_y < $bottom - $pin_reach || $load_y > $top + $pin_reach} {
      set outside 1
      break
    }
  }
  if {!$outside} continue
  $inst setLocation [expr {$left - 10 * $dbu - [$box getDX]}] [$box yMin]
  incr moved
}
puts "tree buffers: $moved moved out of the openings"

# CONTROL CLOCK DELAY
# The paths between core_clk and axil_clk are timed as synchronous across the 0 to 0.6 ns window, but the tree of
# core_clk's 6,000 registers is about 1.2 ns deeper at slow than that of axil_clk's 400. Buffers at the axil_clk root
# bring its mean register arrival, the window's mean included, up to core_clk's, so that hold across the window is
# not left to delay cells on the datapath's configuration inputs. A delay cell adds up to 1 ns at slow, so the last
# steps are buffers of about 0.1 ns, sg13g2_buf_8 because the last one drives the whole tree (an sg13g2_buf_4 there
# reached 0.16 pF over 706 um in run 21).
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm axil_clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y 20.0
set root_net [[$block findBTerm axil_clk] getNet]
set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axil_clk slow]}]
set count 0
while {$gap > 0.06 && $count < 40} {
  set cell [expr {$gap > 1.2 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_8"}]
  insert_buffer -net [$root_net getName] -buffer_cell $cell -location [list $root_x $root_y] \
    -buffer_name axil_clk_delay_$count -net_name axil_clk_delayed_$count
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axil_clk slow]}]
  incr count
}
puts [format "axil_clk root delay: %d cells, mean arrival %.3f ns below core_clk's at slow" $count $gap]

