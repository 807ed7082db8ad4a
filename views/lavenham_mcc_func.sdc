###############################################################################
# Created by write_sdc
# Sun Dec 27 05:47:44 2026
###############################################################################
current_design lavenham_mcc
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 7.2727 [get_ports {core_clk}]
set_clock_uncertainty -setup 0.2190 core_clk
set_clock_uncertainty -hold 0.0500 core_clk
set_propagated_clock [get_clocks {core_clk}]
create_clock -name axil_clk -period 14.5454 [get_ports {axil_clk}]
set_clock_uncertainty -setup 0.4370 axil_clk
set_clock_uncertainty -hold 0.0500 axil_clk
set_propagated_clock [get_clocks {axil_clk}]
create_clock -name pkt_clk -period 8.0000 [get_ports {pkt_clk}]
set_clock_uncertainty -setup 0.2400 pkt_clk
set_clock_uncertainty -hold 0.0500 pkt_clk
set_propagated_clock [get_clocks {pkt_clk}]
set_clock_latency -source -early 0.0000 [get_clocks {axil_clk}]
set_clock_latency -source -late 0.6000 [get_clocks {axil_clk}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {axil_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {core_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {pkt_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[0]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[0]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[10]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[10]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[11]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[11]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[1]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[1]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[2]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[2]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[3]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[3]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[4]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[4]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[5]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[5]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[6]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[6]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[7]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[7]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[8]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[8]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[9]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[9]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_arvalid}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_arvalid}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[0]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[0]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[10]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[10]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[11]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[11]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[1]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[1]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[2]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[2]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[3]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[3]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[4]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[4]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[5]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[5]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[6]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[6]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[7]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[7]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[8]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[8]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[9]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[9]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awvalid}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awvalid}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_bready}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_bready}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rready}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rready}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[0]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[10]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[11]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[12]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[13]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[14]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[15]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[16]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[17]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[18]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[19]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[1]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[20]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[21]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[22]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[23]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[24]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[25]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[26]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[27]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[28]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[29]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[2]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[30]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[31]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[3]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[4]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[5]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[6]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[7]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[8]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[9]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wstrb[0]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wstrb[0]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wstrb[1]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wstrb[1]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wstrb[2]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wstrb[2]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wstrb[3]}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wstrb[3]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wvalid}]
set_input_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wvalid}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[0]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[10]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[11]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[12]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[13]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[14]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[15]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[16]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[17]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[18]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[19]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[1]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[20]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[21]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[22]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[23]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[24]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[25]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[26]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[27]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[28]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[29]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[2]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[30]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[31]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[3]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[4]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[5]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[6]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[7]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[8]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[9]}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tlast}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tlast}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tvalid}]
set_input_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tvalid}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 1.8180 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 1.8180 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 1.8180 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 1.8180 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 1.8180 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 1.8180 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 2.0000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 3.6360 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {test_mode}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[0]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[10]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[11]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[12]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[13]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[14]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[15]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[16]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[17]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[18]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[19]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[1]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[20]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[21]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[22]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[23]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[24]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[25]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[26]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[27]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[28]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[29]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[2]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[30]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[31]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[3]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[4]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[5]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[6]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[7]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[8]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[9]}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_valid}]
set_output_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {duc_valid}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {irq}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {irq}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_arready}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_arready}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awready}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awready}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_bresp[0]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_bresp[0]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_bresp[1]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_bresp[1]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_bvalid}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_bvalid}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[0]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[10]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[11]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[12]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[13]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[14]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[15]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[16]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[17]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[18]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[19]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[1]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[20]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[21]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[22]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[23]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[24]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[25]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[26]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[27]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[28]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[29]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[2]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[30]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[31]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[3]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[4]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[5]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[6]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[7]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[8]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[9]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rresp[0]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rresp[0]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rresp[1]}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rresp[1]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rvalid}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rvalid}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wready}]
set_output_delay 7.3000 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wready}]
set_output_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tready}]
set_output_delay 3.6000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {s_axis_tready}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 1.8180 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 1.8180 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 1.8180 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 1.8180 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 1.8180 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 1.8180 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_farrow.g_rail[0].u_mult_s2.g_split.high_sum_row[11]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {pkt_clk}] -min -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 2.0000 -clock [get_clocks {pkt_clk}] -max -add_delay -reference_pin [get_pins {g_carrier[1].u_channel.u_sram0.a_din[21]$_DFFE_PP_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {axil_clk}] -min -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 3.6360 -clock [get_clocks {axil_clk}] -max -add_delay -reference_pin [get_pins {cfg_gain[11]$_DFFE_PN0P_/CLK}] [get_ports {scan_out[7]}]
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {g_carrier[0].u_slot_queue.release_send_q[0]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[0].u_slot_queue.release_send_q[1]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[0].u_slot_queue.release_send_q[2]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[0].u_slot_queue.release_send_q[3]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[0].u_slot_queue.release_send_q[4]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[0].u_slot_queue.release_send_q[5]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[0].u_slot_queue.release_send_q[6]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[0].u_slot_queue.release_send_q[7]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[0].u_slot_queue.release_send_q[8]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[0].u_slot_queue.release_send_q[9]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[1].u_slot_queue.release_send_q[0]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[1].u_slot_queue.release_send_q[1]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[1].u_slot_queue.release_send_q[2]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[1].u_slot_queue.release_send_q[3]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[1].u_slot_queue.release_send_q[4]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[1].u_slot_queue.release_send_q[5]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[1].u_slot_queue.release_send_q[6]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[1].u_slot_queue.release_send_q[7]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[1].u_slot_queue.release_send_q[8]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[1].u_slot_queue.release_send_q[9]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[2].u_slot_queue.release_send_q[0]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[2].u_slot_queue.release_send_q[1]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[2].u_slot_queue.release_send_q[2]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[2].u_slot_queue.release_send_q[3]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[2].u_slot_queue.release_send_q[4]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[2].u_slot_queue.release_send_q[5]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[2].u_slot_queue.release_send_q[6]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[2].u_slot_queue.release_send_q[7]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[2].u_slot_queue.release_send_q[8]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[2].u_slot_queue.release_send_q[9]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[3].u_slot_queue.release_send_q[0]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[3].u_slot_queue.release_send_q[1]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[3].u_slot_queue.release_send_q[2]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[3].u_slot_queue.release_send_q[3]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[3].u_slot_queue.release_send_q[4]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[3].u_slot_queue.release_send_q[5]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[3].u_slot_queue.release_send_q[6]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[3].u_slot_queue.release_send_q[7]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[3].u_slot_queue.release_send_q[8]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[3].u_slot_queue.release_send_q[9]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[4].u_slot_queue.release_send_q[0]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[4].u_slot_queue.release_send_q[1]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[4].u_slot_queue.release_send_q[2]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[4].u_slot_queue.release_send_q[3]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[4].u_slot_queue.release_send_q[4]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[4].u_slot_queue.release_send_q[5]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[4].u_slot_queue.release_send_q[6]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[4].u_slot_queue.release_send_q[7]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[4].u_slot_queue.release_send_q[8]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[4].u_slot_queue.release_send_q[9]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[5].u_slot_queue.release_send_q[0]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[5].u_slot_queue.release_send_q[1]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[5].u_slot_queue.release_send_q[2]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[5].u_slot_queue.release_send_q[3]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[5].u_slot_queue.release_send_q[4]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[5].u_slot_queue.release_send_q[5]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[5].u_slot_queue.release_send_q[6]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[5].u_slot_queue.release_send_q[7]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[5].u_slot_queue.release_send_q[8]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[5].u_slot_queue.release_send_q[9]$_DFFE_PN0P_}]]\
    -to [get_clocks {pkt_clk}] 7.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {g_carrier[0].u_slot_queue.slot0_length_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_length_q[0]$_DFF_P__1676}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_length_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_length_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_length_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_length_q[3]$_DFF_P__1679}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_length_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_length_q[4]$_DFF_P__1680}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_length_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_length_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_length_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_length_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_length_q[8]$_DFF_P__1684}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[1]$_DFF_P__1686}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[2]$_DFF_P__1687}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[3]$_DFF_P__1688}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[4]$_DFF_P__1689}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[5]$_DFF_P__1690}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[7]$_DFF_P__1692}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[0]$_DFF_P__1694}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[10]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[10]$_DFF_P__1695}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[11]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[12]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[12]$_DFF_P__1697}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[13]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[13]$_DFF_P__1698}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[14]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[15]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[16]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[16]$_DFF_P__1701}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[17]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[17]$_DFF_P__1702}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[18]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[19]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[20]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[21]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[21]$_DFF_P__1707}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[22]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[22]$_DFF_P__1708}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[23]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[24]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[24]$_DFF_P__1710}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[25]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[25]$_DFF_P__1711}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[26]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[27]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[28]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[28]$_DFF_P__1714}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[29]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[29]$_DFF_P__1715}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[2]$_DFF_P__1716}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[30]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[30]$_DFF_P__1717}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[31]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[3]$_DFF_P__1719}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[7]$_DFF_P__1723}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[8]$_DFF_P__1724}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[9]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[9]$_DFF_P__1725}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_length_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_length_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_length_q[1]$_DFF_P__1727}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_length_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_length_q[2]$_DFF_P__1728}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_length_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_length_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_length_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_length_q[5]$_DFF_P__1731}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_length_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_length_q[6]$_DFF_P__1732}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_length_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_length_q[7]$_DFF_P__1733}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_length_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_start_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_start_q[0]$_DFF_P__1735}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_start_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_start_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_start_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_start_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_start_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_start_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_start_q[6]$_DFF_P__1741}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_start_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_start_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_start_q[8]$_DFF_P__1743}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[10]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[11]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[11]$_DFF_P__1746}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[12]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[13]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[14]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[14]$_DFF_P__1749}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[15]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[15]$_DFF_P__1750}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[16]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[17]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[18]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[18]$_DFF_P__1753}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[19]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[19]$_DFF_P__1754}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[1]$_DFF_P__1755}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[20]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[20]$_DFF_P__1756}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[21]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[22]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[23]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[23]$_DFF_P__1759}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[24]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[25]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[26]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[26]$_DFF_P__1762}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[27]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[28]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[29]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[30]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[31]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[31]$_DFF_P__1768}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[4]$_DFF_P__1770}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[6]$_DFF_P__1772}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[9]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_length_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_length_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_length_q[1]$_DFF_P__2210}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_length_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_length_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_length_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_length_q[4]$_DFF_P__2213}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_length_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_length_q[5]$_DFF_P__2214}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_length_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_length_q[6]$_DFF_P__2215}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_length_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_length_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_length_q[8]$_DFF_P__2217}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_start_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_start_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_start_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_start_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_start_q[3]$_DFF_P__2221}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_start_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_start_q[4]$_DFF_P__2222}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_start_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_start_q[5]$_DFF_P__2223}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_start_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_start_q[6]$_DFF_P__2224}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_start_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_start_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_start_q[8]$_DFF_P__2226}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[0]$_DFF_P__2227}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[10]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[10]$_DFF_P__2228}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[11]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[12]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[13]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[14]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[14]$_DFF_P__2232}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[15]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[15]$_DFF_P__2233}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[16]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[16]$_DFF_P__2234}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[17]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[17]$_DFF_P__2235}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[18]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[19]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[1]$_DFF_P__2238}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[20]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[21]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[21]$_DFF_P__2240}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[22]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[23]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[23]$_DFF_P__2242}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[24]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[24]$_DFF_P__2243}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[25]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[26]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[26]$_DFF_P__2245}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[27]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[27]$_DFF_P__2246}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[28]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[28]$_DFF_P__2247}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[29]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[29]$_DFF_P__2248}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[2]$_DFF_P__2249}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[30]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[30]$_DFF_P__2250}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[31]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[4]$_DFF_P__2253}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[6]$_DFF_P__2255}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[8]$_DFF_P__2257}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[9]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[9]$_DFF_P__2258}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_length_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_length_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_length_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_length_q[2]$_DFF_P__2261}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_length_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_length_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_length_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_length_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_length_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_length_q[7]$_DFF_P__2266}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_length_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_start_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_start_q[0]$_DFF_P__2268}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_start_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_start_q[1]$_DFF_P__2269}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_start_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_start_q[2]$_DFF_P__2270}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_start_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_start_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_start_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_start_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_start_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_start_q[7]$_DFF_P__2275}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_start_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[10]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[11]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[12]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[12]$_DFF_P__2280}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[13]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[14]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[15]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[16]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[17]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[18]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[18]$_DFF_P__2286}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[19]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[20]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[21]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[22]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[22]$_DFF_P__2291}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[23]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[24]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[25]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[26]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[27]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[28]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[29]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[30]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[31]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[31]$_DFF_P__2301}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[5]$_DFF_P__2304}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[7]$_DFF_P__2306}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[9]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[0]$_DFF_P__2742}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[2]$_DFF_P__2744}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[4]$_DFF_P__2746}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[5]$_DFF_P__2747}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[6]$_DFF_P__2748}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[7]$_DFF_P__2749}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[0]$_DFF_P__2751}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[1]$_DFF_P__2752}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[2]$_DFF_P__2753}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[4]$_DFF_P__2755}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[5]$_DFF_P__2756}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[6]$_DFF_P__2757}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[7]$_DFF_P__2758}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[8]$_DFF_P__2759}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[0]$_DFF_P__2760}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[10]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[10]$_DFF_P__2761}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[11]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[11]$_DFF_P__2762}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[12]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[13]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[14]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[15]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[16]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[16]$_DFF_P__2767}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[17]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[17]$_DFF_P__2768}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[18]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[18]$_DFF_P__2769}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[19]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[19]$_DFF_P__2770}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[20]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[20]$_DFF_P__2772}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[21]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[21]$_DFF_P__2773}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[22]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[22]$_DFF_P__2774}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[23]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[24]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[24]$_DFF_P__2776}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[25]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[25]$_DFF_P__2777}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[26]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[27]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[27]$_DFF_P__2779}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[28]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[28]$_DFF_P__2780}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[29]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[29]$_DFF_P__2781}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[30]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[30]$_DFF_P__2783}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[31]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[31]$_DFF_P__2784}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[3]$_DFF_P__2785}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[6]$_DFF_P__2788}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[9]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[9]$_DFF_P__2791}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_length_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_length_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_length_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_length_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_length_q[3]$_DFF_P__2795}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_length_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_length_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_length_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_length_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_length_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_start_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_start_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_start_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_start_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_start_q[3]$_DFF_P__2804}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_start_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_start_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_start_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_start_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_start_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[10]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[11]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[12]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[13]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[13]$_DFF_P__2814}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[14]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[15]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[15]$_DFF_P__2816}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[16]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[17]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[18]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[19]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[1]$_DFF_P__2821}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[20]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[21]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[22]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[23]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[23]$_DFF_P__2825}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[24]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[25]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[26]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[26]$_DFF_P__2828}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[27]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[28]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[29]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[2]$_DFF_P__2832}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[30]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[31]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[4]$_DFF_P__2836}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[7]$_DFF_P__2839}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[8]$_DFF_P__2840}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[9]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_length_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_length_q[0]$_DFF_P__3275}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_length_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_length_q[1]$_DFF_P__3276}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_length_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_length_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_length_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_length_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_length_q[5]$_DFF_P__3280}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_length_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_length_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_length_q[7]$_DFF_P__3282}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_length_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_start_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_start_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_start_q[1]$_DFF_P__3285}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_start_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_start_q[2]$_DFF_P__3286}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_start_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_start_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_start_q[4]$_DFF_P__3288}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_start_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_start_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_start_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_start_q[7]$_DFF_P__3291}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_start_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_start_q[8]$_DFF_P__3292}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[10]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[10]$_DFF_P__3294}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[11]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[11]$_DFF_P__3295}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[12]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[12]$_DFF_P__3296}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[13]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[14]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[14]$_DFF_P__3298}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[15]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[15]$_DFF_P__3299}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[16]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[16]$_DFF_P__3300}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[17]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[18]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[18]$_DFF_P__3302}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[19]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[1]$_DFF_P__3304}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[20]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[20]$_DFF_P__3305}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[21]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[22]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[22]$_DFF_P__3307}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[23]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[24]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[24]$_DFF_P__3309}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[25]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[26]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[26]$_DFF_P__3311}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[27]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[27]$_DFF_P__3312}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[28]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[28]$_DFF_P__3313}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[29]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[30]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[30]$_DFF_P__3316}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[31]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[4]$_DFF_P__3319}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[7]$_DFF_P__3322}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[9]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[9]$_DFF_P__3324}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_length_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_length_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_length_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_length_q[2]$_DFF_P__3327}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_length_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_length_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_length_q[4]$_DFF_P__3329}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_length_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_length_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_length_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_length_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_length_q[8]$_DFF_P__3333}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_start_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_start_q[0]$_DFF_P__3334}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_start_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_start_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_start_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_start_q[3]$_DFF_P__3337}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_start_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_start_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_start_q[5]$_DFF_P__3339}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_start_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_start_q[6]$_DFF_P__3340}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_start_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_start_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[0]$_DFF_P__3343}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[10]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[11]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[12]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[13]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[13]$_DFF_P__3347}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[14]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[15]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[16]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[17]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[17]$_DFF_P__3351}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[18]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[19]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[19]$_DFF_P__3353}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[20]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[21]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[21]$_DFF_P__3356}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[22]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[23]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[23]$_DFF_P__3358}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[24]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[25]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[25]$_DFF_P__3360}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[26]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[27]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[28]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[29]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[2]$_DFF_P__3365}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[30]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[31]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[31]$_DFF_P__3367}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[6]$_DFF_P__3371}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[8]$_DFF_P__3373}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[9]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_length_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_length_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_length_q[1]$_DFF_P__3809}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_length_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_length_q[2]$_DFF_P__3810}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_length_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_length_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_length_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_length_q[5]$_DFF_P__3813}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_length_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_length_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_length_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_start_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_start_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_start_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_start_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_start_q[3]$_DFF_P__3820}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_start_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_start_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_start_q[5]$_DFF_P__3822}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_start_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_start_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_start_q[7]$_DFF_P__3824}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_start_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_start_q[8]$_DFF_P__3825}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[10]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[11]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[12]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[13]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[13]$_DFF_P__3830}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[14]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[15]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[15]$_DFF_P__3832}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[16]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[16]$_DFF_P__3833}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[17]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[17]$_DFF_P__3834}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[18]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[19]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[20]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[21]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[22]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[22]$_DFF_P__3840}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[23]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[23]$_DFF_P__3841}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[24]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[25]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[26]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[27]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[27]$_DFF_P__3845}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[28]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[28]$_DFF_P__3846}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[29]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[2]$_DFF_P__3848}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[30]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[30]$_DFF_P__3849}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[31]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[3]$_DFF_P__3851}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[4]$_DFF_P__3852}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[7]$_DFF_P__3855}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[9]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[9]$_DFF_P__3857}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[0]$_DFF_P__3858}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[3]$_DFF_P__3861}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[4]$_DFF_P__3862}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[6]$_DFF_P__3864}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[7]$_DFF_P__3865}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[8]$_DFF_P__3866}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_start_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_start_q[0]$_DFF_P__3867}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_start_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_start_q[1]$_DFF_P__3868}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_start_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_start_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_start_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_start_q[4]$_DFF_P__3871}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_start_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_start_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_start_q[6]$_DFF_P__3873}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_start_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_start_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[0]$_DFF_P__3876}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[10]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[10]$_DFF_P__3877}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[11]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[11]$_DFF_P__3878}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[12]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[12]$_DFF_P__3879}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[13]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[14]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[14]$_DFF_P__3881}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[15]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[16]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[17]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[18]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[19]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[19]$_DFF_P__3886}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[20]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[20]$_DFF_P__3888}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[21]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[21]$_DFF_P__3889}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[22]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[23]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[24]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[24]$_DFF_P__3892}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[25]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[25]$_DFF_P__3893}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[26]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[27]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[28]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[29]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[30]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[31]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[31]$_DFF_P__3900}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[5]$_DFF_P__3903}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[6]$_DFF_P__3904}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[9]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[9]$_DFF_P__3907}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_length_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_length_q[0]$_DFF_P__4341}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_length_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_length_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_length_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_length_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_length_q[4]$_DFF_P__4345}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_length_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_length_q[5]$_DFF_P__4346}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_length_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_length_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_length_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[0]$_DFF_P__4350}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[1]$_DFF_P__4351}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[3]$_DFF_P__4353}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[4]$_DFF_P__4354}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[5]$_DFF_P__4355}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[6]$_DFF_P__4356}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[7]$_DFF_P__4357}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[8]$_DFF_P__4358}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[10]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[11]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[11]$_DFF_P__4361}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[12]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[12]$_DFF_P__4362}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[13]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[14]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[14]$_DFF_P__4364}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[15]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[15]$_DFF_P__4365}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[16]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[17]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[17]$_DFF_P__4367}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[18]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[19]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[19]$_DFF_P__4369}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[20]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[21]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[21]$_DFF_P__4372}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[22]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[23]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[23]$_DFF_P__4374}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[24]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[24]$_DFF_P__4375}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[25]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[25]$_DFF_P__4376}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[26]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[26]$_DFF_P__4377}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[27]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[28]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[28]$_DFF_P__4379}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[29]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[29]$_DFF_P__4380}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[30]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[30]$_DFF_P__4382}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[31]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[31]$_DFF_P__4383}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[4]$_DFF_P__4385}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[7]$_DFF_P__4388}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[8]$_DFF_P__4389}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[9]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[9]$_DFF_P__4390}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_length_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_length_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_length_q[1]$_DFF_P__4392}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_length_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_length_q[2]$_DFF_P__4393}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_length_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_length_q[3]$_DFF_P__4394}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_length_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_length_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_length_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_length_q[6]$_DFF_P__4397}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_length_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_length_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_length_q[8]$_DFF_P__4399}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_start_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_start_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_start_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_start_q[2]$_DFF_P__4402}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_start_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_start_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_start_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_start_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_start_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_start_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[0]$_DFF_P__4409}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[10]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[10]$_DFF_P__4410}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[11]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[12]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[13]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[13]$_DFF_P__4413}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[14]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[15]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[16]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[16]$_DFF_P__4416}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[17]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[18]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[18]$_DFF_P__4418}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[19]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[1]$_DFF_P__4420}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[20]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[20]$_DFF_P__4421}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[21]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[21]$_DFF_P__4422}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[22]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[22]$_DFF_P__4423}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[23]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[24]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[25]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[26]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[27]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[27]$_DFF_P__4428}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[28]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[29]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[30]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[31]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[6]$_DFF_P__4437}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[9]$_DFF_P_}]]\
    -to [get_clocks {core_clk}] 7.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {axil_rst_n}]\
           [get_ports {core_rst_n}]\
           [get_ports {pkt_rst_n}]] 7.0000
set_max_delay -ignore_clock_latency\
    -to [list [get_pins {g_carrier[0].u_slot_queue.u_free_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[0].u_slot_queue.u_free_sync.stage1_q[1]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[0].u_slot_queue.u_full_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[0].u_slot_queue.u_full_sync.stage1_q[1]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[0].u_slot_queue.u_release_ack_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[0].u_slot_queue.u_release_req_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[1].u_slot_queue.u_free_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[1].u_slot_queue.u_free_sync.stage1_q[1]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[1].u_slot_queue.u_full_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[1].u_slot_queue.u_full_sync.stage1_q[1]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[1].u_slot_queue.u_release_ack_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[1].u_slot_queue.u_release_req_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[2].u_slot_queue.u_free_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[2].u_slot_queue.u_free_sync.stage1_q[1]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[2].u_slot_queue.u_full_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[2].u_slot_queue.u_full_sync.stage1_q[1]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[2].u_slot_queue.u_release_ack_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[2].u_slot_queue.u_release_req_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[3].u_slot_queue.u_free_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[3].u_slot_queue.u_free_sync.stage1_q[1]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[3].u_slot_queue.u_full_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[3].u_slot_queue.u_full_sync.stage1_q[1]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[3].u_slot_queue.u_release_ack_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[3].u_slot_queue.u_release_req_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[4].u_slot_queue.u_free_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[4].u_slot_queue.u_free_sync.stage1_q[1]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[4].u_slot_queue.u_full_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[4].u_slot_queue.u_full_sync.stage1_q[1]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[4].u_slot_queue.u_release_ack_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[4].u_slot_queue.u_release_req_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[5].u_slot_queue.u_free_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[5].u_slot_queue.u_free_sync.stage1_q[1]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[5].u_slot_queue.u_full_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[5].u_slot_queue.u_full_sync.stage1_q[1]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[5].u_slot_queue.u_release_ack_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[5].u_slot_queue.u_release_req_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_ingress.u_core_announce_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_ingress.u_enable_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_ingress.u_enable_sync.stage1_q[1]$_DFF_PN0_/D}]\
           [get_pins {u_ingress.u_enable_sync.stage1_q[2]$_DFF_PN0_/D}]\
           [get_pins {u_ingress.u_enable_sync.stage1_q[3]$_DFF_PN0_/D}]\
           [get_pins {u_ingress.u_enable_sync.stage1_q[4]$_DFF_PN0_/D}]\
           [get_pins {u_ingress.u_enable_sync.stage1_q[5]$_DFF_PN0_/D}]\
           [get_pins {u_ingress.u_request_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_ingress.u_ring_clear_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_mbist.u_acknowledge_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_pkt_ready_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[10]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[11]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[12]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[13]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[14]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[15]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[16]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[17]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[18]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[19]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[1]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[20]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[21]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[22]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[23]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[24]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[25]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[26]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[27]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[28]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[29]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[2]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[30]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[31]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[32]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[33]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[34]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[35]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[36]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[37]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[38]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[39]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[3]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[40]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[41]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[42]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[43]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[44]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[45]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[46]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[47]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[48]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[4]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[5]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[6]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[7]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[8]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[9]$_DFF_PN0_/D}]] 7.0000
set_false_path -hold\
    -from [list [get_cells {g_carrier[0].u_slot_queue.release_send_q[0]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[0].u_slot_queue.release_send_q[1]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[0].u_slot_queue.release_send_q[2]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[0].u_slot_queue.release_send_q[3]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[0].u_slot_queue.release_send_q[4]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[0].u_slot_queue.release_send_q[5]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[0].u_slot_queue.release_send_q[6]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[0].u_slot_queue.release_send_q[7]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[0].u_slot_queue.release_send_q[8]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[0].u_slot_queue.release_send_q[9]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[1].u_slot_queue.release_send_q[0]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[1].u_slot_queue.release_send_q[1]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[1].u_slot_queue.release_send_q[2]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[1].u_slot_queue.release_send_q[3]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[1].u_slot_queue.release_send_q[4]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[1].u_slot_queue.release_send_q[5]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[1].u_slot_queue.release_send_q[6]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[1].u_slot_queue.release_send_q[7]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[1].u_slot_queue.release_send_q[8]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[1].u_slot_queue.release_send_q[9]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[2].u_slot_queue.release_send_q[0]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[2].u_slot_queue.release_send_q[1]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[2].u_slot_queue.release_send_q[2]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[2].u_slot_queue.release_send_q[3]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[2].u_slot_queue.release_send_q[4]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[2].u_slot_queue.release_send_q[5]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[2].u_slot_queue.release_send_q[6]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[2].u_slot_queue.release_send_q[7]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[2].u_slot_queue.release_send_q[8]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[2].u_slot_queue.release_send_q[9]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[3].u_slot_queue.release_send_q[0]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[3].u_slot_queue.release_send_q[1]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[3].u_slot_queue.release_send_q[2]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[3].u_slot_queue.release_send_q[3]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[3].u_slot_queue.release_send_q[4]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[3].u_slot_queue.release_send_q[5]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[3].u_slot_queue.release_send_q[6]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[3].u_slot_queue.release_send_q[7]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[3].u_slot_queue.release_send_q[8]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[3].u_slot_queue.release_send_q[9]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[4].u_slot_queue.release_send_q[0]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[4].u_slot_queue.release_send_q[1]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[4].u_slot_queue.release_send_q[2]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[4].u_slot_queue.release_send_q[3]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[4].u_slot_queue.release_send_q[4]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[4].u_slot_queue.release_send_q[5]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[4].u_slot_queue.release_send_q[6]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[4].u_slot_queue.release_send_q[7]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[4].u_slot_queue.release_send_q[8]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[4].u_slot_queue.release_send_q[9]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[5].u_slot_queue.release_send_q[0]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[5].u_slot_queue.release_send_q[1]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[5].u_slot_queue.release_send_q[2]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[5].u_slot_queue.release_send_q[3]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[5].u_slot_queue.release_send_q[4]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[5].u_slot_queue.release_send_q[5]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[5].u_slot_queue.release_send_q[6]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[5].u_slot_queue.release_send_q[7]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[5].u_slot_queue.release_send_q[8]$_DFFE_PN0P_}]\
           [get_cells {g_carrier[5].u_slot_queue.release_send_q[9]$_DFFE_PN0P_}]]\
    -to [get_clocks {pkt_clk}]
set_false_path -hold\
    -from [list [get_cells {g_carrier[0].u_slot_queue.slot0_length_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_length_q[0]$_DFF_P__1676}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_length_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_length_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_length_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_length_q[3]$_DFF_P__1679}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_length_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_length_q[4]$_DFF_P__1680}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_length_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_length_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_length_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_length_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_length_q[8]$_DFF_P__1684}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[1]$_DFF_P__1686}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[2]$_DFF_P__1687}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[3]$_DFF_P__1688}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[4]$_DFF_P__1689}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[5]$_DFF_P__1690}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[7]$_DFF_P__1692}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_start_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[0]$_DFF_P__1694}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[10]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[10]$_DFF_P__1695}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[11]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[12]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[12]$_DFF_P__1697}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[13]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[13]$_DFF_P__1698}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[14]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[15]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[16]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[16]$_DFF_P__1701}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[17]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[17]$_DFF_P__1702}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[18]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[19]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[20]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[21]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[21]$_DFF_P__1707}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[22]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[22]$_DFF_P__1708}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[23]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[24]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[24]$_DFF_P__1710}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[25]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[25]$_DFF_P__1711}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[26]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[27]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[28]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[28]$_DFF_P__1714}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[29]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[29]$_DFF_P__1715}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[2]$_DFF_P__1716}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[30]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[30]$_DFF_P__1717}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[31]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[3]$_DFF_P__1719}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[7]$_DFF_P__1723}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[8]$_DFF_P__1724}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[9]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot0_timestamp_q[9]$_DFF_P__1725}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_length_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_length_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_length_q[1]$_DFF_P__1727}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_length_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_length_q[2]$_DFF_P__1728}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_length_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_length_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_length_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_length_q[5]$_DFF_P__1731}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_length_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_length_q[6]$_DFF_P__1732}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_length_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_length_q[7]$_DFF_P__1733}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_length_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_start_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_start_q[0]$_DFF_P__1735}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_start_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_start_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_start_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_start_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_start_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_start_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_start_q[6]$_DFF_P__1741}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_start_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_start_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_start_q[8]$_DFF_P__1743}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[10]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[11]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[11]$_DFF_P__1746}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[12]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[13]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[14]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[14]$_DFF_P__1749}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[15]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[15]$_DFF_P__1750}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[16]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[17]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[18]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[18]$_DFF_P__1753}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[19]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[19]$_DFF_P__1754}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[1]$_DFF_P__1755}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[20]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[20]$_DFF_P__1756}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[21]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[22]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[23]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[23]$_DFF_P__1759}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[24]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[25]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[26]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[26]$_DFF_P__1762}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[27]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[28]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[29]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[30]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[31]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[31]$_DFF_P__1768}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[4]$_DFF_P__1770}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[6]$_DFF_P__1772}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[0].u_slot_queue.slot1_timestamp_q[9]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_length_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_length_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_length_q[1]$_DFF_P__2210}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_length_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_length_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_length_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_length_q[4]$_DFF_P__2213}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_length_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_length_q[5]$_DFF_P__2214}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_length_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_length_q[6]$_DFF_P__2215}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_length_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_length_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_length_q[8]$_DFF_P__2217}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_start_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_start_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_start_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_start_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_start_q[3]$_DFF_P__2221}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_start_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_start_q[4]$_DFF_P__2222}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_start_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_start_q[5]$_DFF_P__2223}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_start_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_start_q[6]$_DFF_P__2224}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_start_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_start_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_start_q[8]$_DFF_P__2226}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[0]$_DFF_P__2227}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[10]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[10]$_DFF_P__2228}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[11]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[12]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[13]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[14]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[14]$_DFF_P__2232}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[15]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[15]$_DFF_P__2233}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[16]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[16]$_DFF_P__2234}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[17]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[17]$_DFF_P__2235}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[18]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[19]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[1]$_DFF_P__2238}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[20]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[21]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[21]$_DFF_P__2240}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[22]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[23]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[23]$_DFF_P__2242}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[24]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[24]$_DFF_P__2243}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[25]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[26]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[26]$_DFF_P__2245}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[27]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[27]$_DFF_P__2246}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[28]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[28]$_DFF_P__2247}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[29]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[29]$_DFF_P__2248}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[2]$_DFF_P__2249}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[30]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[30]$_DFF_P__2250}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[31]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[4]$_DFF_P__2253}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[6]$_DFF_P__2255}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[8]$_DFF_P__2257}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[9]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot0_timestamp_q[9]$_DFF_P__2258}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_length_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_length_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_length_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_length_q[2]$_DFF_P__2261}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_length_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_length_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_length_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_length_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_length_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_length_q[7]$_DFF_P__2266}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_length_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_start_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_start_q[0]$_DFF_P__2268}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_start_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_start_q[1]$_DFF_P__2269}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_start_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_start_q[2]$_DFF_P__2270}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_start_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_start_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_start_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_start_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_start_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_start_q[7]$_DFF_P__2275}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_start_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[10]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[11]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[12]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[12]$_DFF_P__2280}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[13]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[14]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[15]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[16]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[17]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[18]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[18]$_DFF_P__2286}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[19]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[20]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[21]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[22]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[22]$_DFF_P__2291}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[23]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[24]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[25]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[26]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[27]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[28]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[29]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[30]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[31]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[31]$_DFF_P__2301}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[5]$_DFF_P__2304}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[7]$_DFF_P__2306}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[1].u_slot_queue.slot1_timestamp_q[9]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[0]$_DFF_P__2742}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[2]$_DFF_P__2744}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[4]$_DFF_P__2746}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[5]$_DFF_P__2747}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[6]$_DFF_P__2748}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[7]$_DFF_P__2749}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_length_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[0]$_DFF_P__2751}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[1]$_DFF_P__2752}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[2]$_DFF_P__2753}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[4]$_DFF_P__2755}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[5]$_DFF_P__2756}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[6]$_DFF_P__2757}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[7]$_DFF_P__2758}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_start_q[8]$_DFF_P__2759}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[0]$_DFF_P__2760}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[10]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[10]$_DFF_P__2761}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[11]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[11]$_DFF_P__2762}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[12]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[13]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[14]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[15]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[16]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[16]$_DFF_P__2767}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[17]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[17]$_DFF_P__2768}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[18]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[18]$_DFF_P__2769}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[19]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[19]$_DFF_P__2770}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[20]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[20]$_DFF_P__2772}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[21]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[21]$_DFF_P__2773}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[22]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[22]$_DFF_P__2774}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[23]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[24]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[24]$_DFF_P__2776}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[25]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[25]$_DFF_P__2777}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[26]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[27]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[27]$_DFF_P__2779}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[28]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[28]$_DFF_P__2780}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[29]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[29]$_DFF_P__2781}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[30]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[30]$_DFF_P__2783}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[31]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[31]$_DFF_P__2784}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[3]$_DFF_P__2785}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[6]$_DFF_P__2788}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[9]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot0_timestamp_q[9]$_DFF_P__2791}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_length_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_length_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_length_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_length_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_length_q[3]$_DFF_P__2795}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_length_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_length_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_length_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_length_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_length_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_start_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_start_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_start_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_start_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_start_q[3]$_DFF_P__2804}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_start_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_start_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_start_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_start_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_start_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[10]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[11]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[12]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[13]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[13]$_DFF_P__2814}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[14]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[15]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[15]$_DFF_P__2816}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[16]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[17]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[18]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[19]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[1]$_DFF_P__2821}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[20]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[21]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[22]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[23]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[23]$_DFF_P__2825}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[24]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[25]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[26]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[26]$_DFF_P__2828}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[27]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[28]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[29]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[2]$_DFF_P__2832}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[30]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[31]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[4]$_DFF_P__2836}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[7]$_DFF_P__2839}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[8]$_DFF_P__2840}]\
           [get_cells {g_carrier[2].u_slot_queue.slot1_timestamp_q[9]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_length_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_length_q[0]$_DFF_P__3275}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_length_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_length_q[1]$_DFF_P__3276}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_length_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_length_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_length_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_length_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_length_q[5]$_DFF_P__3280}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_length_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_length_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_length_q[7]$_DFF_P__3282}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_length_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_start_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_start_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_start_q[1]$_DFF_P__3285}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_start_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_start_q[2]$_DFF_P__3286}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_start_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_start_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_start_q[4]$_DFF_P__3288}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_start_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_start_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_start_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_start_q[7]$_DFF_P__3291}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_start_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_start_q[8]$_DFF_P__3292}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[10]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[10]$_DFF_P__3294}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[11]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[11]$_DFF_P__3295}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[12]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[12]$_DFF_P__3296}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[13]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[14]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[14]$_DFF_P__3298}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[15]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[15]$_DFF_P__3299}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[16]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[16]$_DFF_P__3300}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[17]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[18]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[18]$_DFF_P__3302}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[19]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[1]$_DFF_P__3304}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[20]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[20]$_DFF_P__3305}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[21]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[22]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[22]$_DFF_P__3307}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[23]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[24]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[24]$_DFF_P__3309}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[25]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[26]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[26]$_DFF_P__3311}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[27]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[27]$_DFF_P__3312}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[28]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[28]$_DFF_P__3313}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[29]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[30]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[30]$_DFF_P__3316}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[31]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[4]$_DFF_P__3319}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[7]$_DFF_P__3322}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[9]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot0_timestamp_q[9]$_DFF_P__3324}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_length_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_length_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_length_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_length_q[2]$_DFF_P__3327}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_length_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_length_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_length_q[4]$_DFF_P__3329}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_length_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_length_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_length_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_length_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_length_q[8]$_DFF_P__3333}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_start_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_start_q[0]$_DFF_P__3334}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_start_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_start_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_start_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_start_q[3]$_DFF_P__3337}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_start_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_start_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_start_q[5]$_DFF_P__3339}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_start_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_start_q[6]$_DFF_P__3340}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_start_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_start_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[0]$_DFF_P__3343}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[10]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[11]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[12]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[13]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[13]$_DFF_P__3347}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[14]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[15]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[16]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[17]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[17]$_DFF_P__3351}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[18]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[19]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[19]$_DFF_P__3353}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[20]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[21]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[21]$_DFF_P__3356}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[22]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[23]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[23]$_DFF_P__3358}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[24]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[25]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[25]$_DFF_P__3360}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[26]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[27]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[28]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[29]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[2]$_DFF_P__3365}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[30]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[31]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[31]$_DFF_P__3367}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[6]$_DFF_P__3371}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[8]$_DFF_P__3373}]\
           [get_cells {g_carrier[3].u_slot_queue.slot1_timestamp_q[9]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_length_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_length_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_length_q[1]$_DFF_P__3809}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_length_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_length_q[2]$_DFF_P__3810}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_length_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_length_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_length_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_length_q[5]$_DFF_P__3813}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_length_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_length_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_length_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_start_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_start_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_start_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_start_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_start_q[3]$_DFF_P__3820}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_start_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_start_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_start_q[5]$_DFF_P__3822}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_start_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_start_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_start_q[7]$_DFF_P__3824}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_start_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_start_q[8]$_DFF_P__3825}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[10]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[11]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[12]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[13]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[13]$_DFF_P__3830}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[14]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[15]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[15]$_DFF_P__3832}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[16]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[16]$_DFF_P__3833}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[17]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[17]$_DFF_P__3834}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[18]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[19]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[20]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[21]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[22]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[22]$_DFF_P__3840}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[23]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[23]$_DFF_P__3841}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[24]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[25]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[26]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[27]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[27]$_DFF_P__3845}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[28]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[28]$_DFF_P__3846}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[29]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[2]$_DFF_P__3848}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[30]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[30]$_DFF_P__3849}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[31]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[3]$_DFF_P__3851}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[4]$_DFF_P__3852}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[7]$_DFF_P__3855}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[9]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot0_timestamp_q[9]$_DFF_P__3857}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[0]$_DFF_P__3858}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[3]$_DFF_P__3861}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[4]$_DFF_P__3862}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[6]$_DFF_P__3864}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[7]$_DFF_P__3865}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_length_q[8]$_DFF_P__3866}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_start_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_start_q[0]$_DFF_P__3867}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_start_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_start_q[1]$_DFF_P__3868}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_start_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_start_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_start_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_start_q[4]$_DFF_P__3871}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_start_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_start_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_start_q[6]$_DFF_P__3873}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_start_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_start_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[0]$_DFF_P__3876}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[10]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[10]$_DFF_P__3877}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[11]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[11]$_DFF_P__3878}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[12]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[12]$_DFF_P__3879}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[13]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[14]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[14]$_DFF_P__3881}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[15]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[16]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[17]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[18]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[19]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[19]$_DFF_P__3886}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[20]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[20]$_DFF_P__3888}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[21]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[21]$_DFF_P__3889}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[22]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[23]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[24]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[24]$_DFF_P__3892}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[25]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[25]$_DFF_P__3893}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[26]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[27]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[28]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[29]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[30]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[31]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[31]$_DFF_P__3900}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[5]$_DFF_P__3903}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[6]$_DFF_P__3904}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[9]$_DFF_P_}]\
           [get_cells {g_carrier[4].u_slot_queue.slot1_timestamp_q[9]$_DFF_P__3907}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_length_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_length_q[0]$_DFF_P__4341}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_length_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_length_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_length_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_length_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_length_q[4]$_DFF_P__4345}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_length_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_length_q[5]$_DFF_P__4346}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_length_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_length_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_length_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[0]$_DFF_P__4350}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[1]$_DFF_P__4351}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[3]$_DFF_P__4353}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[4]$_DFF_P__4354}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[5]$_DFF_P__4355}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[6]$_DFF_P__4356}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[7]$_DFF_P__4357}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_start_q[8]$_DFF_P__4358}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[10]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[11]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[11]$_DFF_P__4361}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[12]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[12]$_DFF_P__4362}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[13]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[14]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[14]$_DFF_P__4364}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[15]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[15]$_DFF_P__4365}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[16]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[17]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[17]$_DFF_P__4367}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[18]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[19]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[19]$_DFF_P__4369}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[20]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[21]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[21]$_DFF_P__4372}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[22]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[23]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[23]$_DFF_P__4374}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[24]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[24]$_DFF_P__4375}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[25]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[25]$_DFF_P__4376}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[26]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[26]$_DFF_P__4377}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[27]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[28]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[28]$_DFF_P__4379}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[29]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[29]$_DFF_P__4380}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[30]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[30]$_DFF_P__4382}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[31]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[31]$_DFF_P__4383}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[4]$_DFF_P__4385}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[7]$_DFF_P__4388}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[8]$_DFF_P__4389}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[9]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot0_timestamp_q[9]$_DFF_P__4390}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_length_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_length_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_length_q[1]$_DFF_P__4392}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_length_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_length_q[2]$_DFF_P__4393}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_length_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_length_q[3]$_DFF_P__4394}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_length_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_length_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_length_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_length_q[6]$_DFF_P__4397}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_length_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_length_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_length_q[8]$_DFF_P__4399}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_start_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_start_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_start_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_start_q[2]$_DFF_P__4402}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_start_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_start_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_start_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_start_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_start_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_start_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[0]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[0]$_DFF_P__4409}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[10]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[10]$_DFF_P__4410}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[11]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[12]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[13]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[13]$_DFF_P__4413}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[14]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[15]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[16]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[16]$_DFF_P__4416}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[17]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[18]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[18]$_DFF_P__4418}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[19]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[1]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[1]$_DFF_P__4420}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[20]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[20]$_DFF_P__4421}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[21]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[21]$_DFF_P__4422}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[22]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[22]$_DFF_P__4423}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[23]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[24]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[25]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[26]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[27]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[27]$_DFF_P__4428}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[28]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[29]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[2]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[30]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[31]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[3]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[4]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[5]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[6]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[6]$_DFF_P__4437}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[7]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[8]$_DFF_P_}]\
           [get_cells {g_carrier[5].u_slot_queue.slot1_timestamp_q[9]$_DFF_P_}]]\
    -to [get_clocks {core_clk}]
set_false_path -hold\
    -from [list [get_ports {axil_rst_n}]\
           [get_ports {core_rst_n}]\
           [get_ports {pkt_rst_n}]]
set_false_path -hold\
    -to [list [get_pins {g_carrier[0].u_slot_queue.u_free_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[0].u_slot_queue.u_free_sync.stage1_q[1]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[0].u_slot_queue.u_full_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[0].u_slot_queue.u_full_sync.stage1_q[1]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[0].u_slot_queue.u_release_ack_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[0].u_slot_queue.u_release_req_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[1].u_slot_queue.u_free_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[1].u_slot_queue.u_free_sync.stage1_q[1]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[1].u_slot_queue.u_full_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[1].u_slot_queue.u_full_sync.stage1_q[1]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[1].u_slot_queue.u_release_ack_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[1].u_slot_queue.u_release_req_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[2].u_slot_queue.u_free_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[2].u_slot_queue.u_free_sync.stage1_q[1]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[2].u_slot_queue.u_full_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[2].u_slot_queue.u_full_sync.stage1_q[1]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[2].u_slot_queue.u_release_ack_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[2].u_slot_queue.u_release_req_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[3].u_slot_queue.u_free_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[3].u_slot_queue.u_free_sync.stage1_q[1]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[3].u_slot_queue.u_full_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[3].u_slot_queue.u_full_sync.stage1_q[1]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[3].u_slot_queue.u_release_ack_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[3].u_slot_queue.u_release_req_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[4].u_slot_queue.u_free_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[4].u_slot_queue.u_free_sync.stage1_q[1]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[4].u_slot_queue.u_full_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[4].u_slot_queue.u_full_sync.stage1_q[1]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[4].u_slot_queue.u_release_ack_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[4].u_slot_queue.u_release_req_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[5].u_slot_queue.u_free_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[5].u_slot_queue.u_free_sync.stage1_q[1]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[5].u_slot_queue.u_full_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[5].u_slot_queue.u_full_sync.stage1_q[1]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[5].u_slot_queue.u_release_ack_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {g_carrier[5].u_slot_queue.u_release_req_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_ingress.u_core_announce_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_ingress.u_enable_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_ingress.u_enable_sync.stage1_q[1]$_DFF_PN0_/D}]\
           [get_pins {u_ingress.u_enable_sync.stage1_q[2]$_DFF_PN0_/D}]\
           [get_pins {u_ingress.u_enable_sync.stage1_q[3]$_DFF_PN0_/D}]\
           [get_pins {u_ingress.u_enable_sync.stage1_q[4]$_DFF_PN0_/D}]\
           [get_pins {u_ingress.u_enable_sync.stage1_q[5]$_DFF_PN0_/D}]\
           [get_pins {u_ingress.u_request_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_ingress.u_ring_clear_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_mbist.u_acknowledge_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_pkt_ready_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[10]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[11]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[12]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[13]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[14]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[15]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[16]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[17]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[18]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[19]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[1]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[20]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[21]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[22]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[23]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[24]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[25]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[26]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[27]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[28]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[29]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[2]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[30]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[31]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[32]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[33]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[34]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[35]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[36]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[37]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[38]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[39]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[3]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[40]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[41]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[42]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[43]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[44]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[45]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[46]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[47]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[48]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[4]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[5]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[6]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[7]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[8]$_DFF_PN0_/D}]\
           [get_pins {u_regs.u_pkt_sync.stage1_q[9]$_DFF_PN0_/D}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.0200 [get_ports {duc_valid}]
set_load -pin_load 0.0200 [get_ports {irq}]
set_load -pin_load 0.0200 [get_ports {s_axil_arready}]
set_load -pin_load 0.0200 [get_ports {s_axil_awready}]
set_load -pin_load 0.0200 [get_ports {s_axil_bvalid}]
set_load -pin_load 0.0200 [get_ports {s_axil_rvalid}]
set_load -pin_load 0.0200 [get_ports {s_axil_wready}]
set_load -pin_load 0.0200 [get_ports {s_axis_tready}]
set_load -pin_load 0.0200 [get_ports {duc_data[31]}]
set_load -pin_load 0.0200 [get_ports {duc_data[30]}]
set_load -pin_load 0.0200 [get_ports {duc_data[29]}]
set_load -pin_load 0.0200 [get_ports {duc_data[28]}]
set_load -pin_load 0.0200 [get_ports {duc_data[27]}]
set_load -pin_load 0.0200 [get_ports {duc_data[26]}]
set_load -pin_load 0.0200 [get_ports {duc_data[25]}]
set_load -pin_load 0.0200 [get_ports {duc_data[24]}]
set_load -pin_load 0.0200 [get_ports {duc_data[23]}]
set_load -pin_load 0.0200 [get_ports {duc_data[22]}]
set_load -pin_load 0.0200 [get_ports {duc_data[21]}]
set_load -pin_load 0.0200 [get_ports {duc_data[20]}]
set_load -pin_load 0.0200 [get_ports {duc_data[19]}]
set_load -pin_load 0.0200 [get_ports {duc_data[18]}]
set_load -pin_load 0.0200 [get_ports {duc_data[17]}]
set_load -pin_load 0.0200 [get_ports {duc_data[16]}]
set_load -pin_load 0.0200 [get_ports {duc_data[15]}]
set_load -pin_load 0.0200 [get_ports {duc_data[14]}]
set_load -pin_load 0.0200 [get_ports {duc_data[13]}]
set_load -pin_load 0.0200 [get_ports {duc_data[12]}]
set_load -pin_load 0.0200 [get_ports {duc_data[11]}]
set_load -pin_load 0.0200 [get_ports {duc_data[10]}]
set_load -pin_load 0.0200 [get_ports {duc_data[9]}]
set_load -pin_load 0.0200 [get_ports {duc_data[8]}]
set_load -pin_load 0.0200 [get_ports {duc_data[7]}]
set_load -pin_load 0.0200 [get_ports {duc_data[6]}]
set_load -pin_load 0.0200 [get_ports {duc_data[5]}]
set_load -pin_load 0.0200 [get_ports {duc_data[4]}]
set_load -pin_load 0.0200 [get_ports {duc_data[3]}]
set_load -pin_load 0.0200 [get_ports {duc_data[2]}]
set_load -pin_load 0.0200 [get_ports {duc_data[1]}]
set_load -pin_load 0.0200 [get_ports {duc_data[0]}]
set_load -pin_load 0.0200 [get_ports {s_axil_bresp[1]}]
set_load -pin_load 0.0200 [get_ports {s_axil_bresp[0]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[31]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[30]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[29]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[28]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[27]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[26]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[25]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[24]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[23]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[22]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[21]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[20]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[19]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[18]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[17]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[16]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[15]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[14]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[13]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[12]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[11]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[10]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[9]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[8]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[7]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[6]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[5]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[4]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[3]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[2]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[1]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rdata[0]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rresp[1]}]
set_load -pin_load 0.0200 [get_ports {s_axil_rresp[0]}]
set_load -pin_load 0.0200 [get_ports {scan_out[7]}]
set_load -pin_load 0.0200 [get_ports {scan_out[6]}]
set_load -pin_load 0.0200 [get_ports {scan_out[5]}]
set_load -pin_load 0.0200 [get_ports {scan_out[4]}]
set_load -pin_load 0.0200 [get_ports {scan_out[3]}]
set_load -pin_load 0.0200 [get_ports {scan_out[2]}]
set_load -pin_load 0.0200 [get_ports {scan_out[1]}]
set_load -pin_load 0.0200 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axil_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {axil_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pkt_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pkt_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_arvalid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awvalid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_bready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_rready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wvalid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tlast}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tvalid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[31]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[30]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[29]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[28]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[27]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[26]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[25]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[24]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wstrb[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wstrb[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wstrb[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wstrb[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[31]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[30]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[29]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[28]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[27]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[26]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[25]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[24]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
set_max_transition 0.7000 [current_design]
set_max_transition -clock_path 0.1500 [get_clocks {axil_clk}]
set_max_transition -clock_path 0.1500 [get_clocks {core_clk}]
set_max_transition -clock_path 0.1500 [get_clocks {pkt_clk}]
