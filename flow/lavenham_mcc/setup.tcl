set design lavenham_mcc

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_lef $sram_dir/lef/$macro_cell.lef
set corner_libs(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${macro_cell}_slow_1p08V_125C.lib]
set corner_libs(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${macro_cell}_fast_1p32V_m55C.lib]
set corner_libs(typ) [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${macro_cell}_typ_1p20V_25C.lib]

# CONSTRAINTS
set sdc_func constraints/lavenham_mcc_func.sdc
set sdc_shift constraints/lavenham_mcc_shift.sdc

# SYNTHESIS
set synth_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set synth_target_ps 7272                 ;# core_clk
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set pass_buffer {sg13g2_buf_1 A X}

# FLOORPLAN
set site CoreSite
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# POWER GRID
set supply_layer TopMetal2
set tap_fractions {0.1 0.3 0.5 0.7 0.9}
set tap_strap_width 24.0
set tap_strap_gap 6.0
set tap_pin_size 20.0
set column_width 6.0
set column_spacing 4.0
# A TopMetal1 column feeds a strip one pitch p wide over the 376 um from a tap strap to the midpoint before the next,
# so it drops J p R L^2 / 2w, and the Metal1 rails between columns add J h R1 p^2 / 8 w1. The pitch is the widest
# that keeps these, the tap straps and the via stacks well inside the drop budget at the peak current density.
set column_pitch 109.44
set macro_strap_width 4.0
set macro_strap_pitch 34.0

# PLACEMENT
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set place_density 0.55
set place_timing_driven 1
set cell_padding 1
# Tie cells are shared after global placement by inputs within the radius (um) of a group's first, at most so many a
# cell: two under the Liberty fanout limit of 8, for a later change.
set tie_share_radius 10.0
set tie_share_loads 6

# SCAN
# Chains by clock domain, in scan port order. The SDCs time each scan port on its chain's clock.
set scan_chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk pkt_clk axil_clk}
set scan_chains [llength $scan_chain_clocks]

# CLOCK TRUNKS
# Clocks that get a designed trunk and local trees below its taps (trunk.tcl); the others get the tree builder's
# tree from their pin. The trunk met its own 0.10 ns tap match, but its local trees spread pkt_clk's registers over
# more than release 1.1's tree did (run 36), so release 1.2 builds none. {core_clk pkt_clk} builds both.
set clock_trunks {}

# CLOCK TREE BUDGETS
# Spread of the register clock arrivals of each clock at slow, and the insertion delay that the tree aims at.
set clock_skew_budget {core_clk 0.36 axil_clk 0.36 pkt_clk 0.40}
set clock_insertion_target 3.0
# The SDCs limit clock-path slews to 0.150 ns. The clock tree rounds after the detailed route mend every tree net over
# the target at slow, on the sign-off's extraction, so that later routes keep within the limit; the slew round after
# the ECO mends those over the guard. The rounds' delay chains go to branches that arrive more than the threshold
# before their clock's mean at slow.
set clock_slew_target 0.135
set clock_slew_guard 0.145
set clock_trim_threshold 0.2

# TIMING REPAIR
set setup_margin 0.1
set hold_margin 0.05
set data_slew_limit 0.70                 ;# the SDCs' set_max_transition

# WIRE PARASITICS
# Wire resistance and capacitance per um at slow (kohm and pF) for each routing layer, and each via's resistance,
# fitted to the slow extraction of a routed database, whose capacitance is the kit's nominal times 1.12 as in
# sign-off. The platform's values, correlated on small designs, gave Metal2 and Metal3 three to six times the
# resistance, Metal5 0.4 times the capacitance, vias a tenth of their resistance and TopMetal1 nothing at all.
# Placement estimates use the wire values, which add each layer's share of routed length, the vias met per um and
# the routes' detour over the Steiner length. The comparison is in runs/, section Parasitic correlation.
set layer_rc {
  Metal1    0.844e-3  0.159e-3
  Metal2    0.435e-3  0.159e-3
  Metal3    0.440e-3  0.192e-3
  Metal4    0.435e-3  0.183e-3
  Metal5    0.440e-3  0.219e-3
  TopMetal1 0.0097e-3 0.127e-3
}
set via_rc {Via1 20.1e-3 Via2 20.1e-3 Via3 20.1e-3 Via4 20.2e-3 TopVia1 4.0e-3 TopVia2 2.2e-3}
set wire_rc_signal {1.5e-3 0.23e-3}
set wire_rc_clock {1.35e-3 0.19e-3}
# Placement and the tree still repair on the platform's values. With the fitted ones their repairs added 74,000 um2
# of buffers (55% at the tree stage) and still read -1.44 ns, and global routing overflowed at the channels (run 20:
# 98). Global route and the ECO estimate routes with the fitted values.
set pre_route_rc_script $platform_dir/setRC.tcl

# ROUTING
set signal_layers {Metal2 TopMetal1}
set clock_layers {Metal3 TopMetal1}
# TopMetal1 gets less margin than the other layers, because it is the only upright layer over the macros, and
# less TopMetal1 sent the first global routes round the stacks until Metal3 and Metal5 overflowed. Metal3 and
# Metal5 carry every net through the channel mouths and the macro grid's straps take most of Metal5 over the
# macros, so both keep more of their tracks than in the first pass, whose channel cells had partly strayed.
set layer_adjustments {Metal2 0.65 Metal3 0.4 Metal4 0.1 Metal5 0.05 TopMetal1 0.1}
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 30              ;# percent below the LEF's ratio
set rcx_rules $platform_dir/IHP_rcx_patterns.rules
# The kit's rules are nominal. Sign-off scales their capacitance by the spread of the kit's other rule sets.
set rcx_capacitance_scale(slow) 1.12
set rcx_capacitance_scale(fast) 0.88
set rcx_capacitance_scale(typ) 1.0

# FINISHING
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set macro_gds $sram_dir/gds/$macro_cell.gds
set klayout_tech $platform_dir/sg13g2.lyt
set klayout_map $platform_dir/sg13g2.map
