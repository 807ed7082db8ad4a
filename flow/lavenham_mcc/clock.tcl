# CLOCK TREE
# Liberty limits every net to a fanout of 8, clock nets included, so a leaf cluster holds at most 8 sinks. The trunk
# is buffered every 200 um. At 100 um the 4 mm die took 19 buffers from port to flop.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 50
set cts_buffer_distance 200

# Macro clusters
# The clock pins of a carrier's two macros face each other across the channel, 80 um apart, so one cluster serves a
# carrier.
set cts_macro_cluster_size 4
set cts_macro_cluster_diameter 120

# The tree builder stops with CTS-0118 when it reaches for sg13g2_inv_8 as a dummy load, so it balances without them.
repair_clock_inverters
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_macro_cluster_size -macro_clustering_max_diameter $cts_macro_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none -repair_clock_nets \
  -dont_use_dummy_load

# CONTROL CLOCK DELAY
# The paths between core_clk and axil_clk are timed as synchronous across the 0 to 0.6 ns window, but the tree of
# core_clk's 6,000 registers is about 1.2 ns deeper at slow than that of axil_clk's 400. Buffers at the axil_clk root
# bring its mean register arrival, the window's mean included, up to core_clk's, so that hold across the window is
# not left to delay cells on the datapath's configuration inputs. A delay cell adds up to 1 ns at slow, so the last
# steps are buffers of about 0.1 ns.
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
  set cell [expr {$gap > 1.2 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_4"}]
  insert_buffer -net [$root_net getName] -buffer_cell $cell -location [list $root_x $root_y] \
    -buffer_name axil_clk_delay_$count -net_name axil_clk_delayed_$count
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axil_clk slow]}]
  incr count
}
puts [format "axil_clk root delay: %d cells, mean arrival %.3f ns below core_clk's at slow" $count $gap]
