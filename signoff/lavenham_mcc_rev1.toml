include = "signoff/lavenham_mcc_rev1.limits.toml"
design = "eco/rev1/design.json"
patience = 4
# axil_clk is core_clk divided outside the block, so the two share a phase.
related_clocks = [["core_clk", "axil_clk"]]

[files]
synth = "build/lavenham_mcc_rev1/1_synth.v"
odb = "build/lavenham_mcc_rev1/6_final.odb"
gds = "build/lavenham_mcc_rev1/6_final.gds"

# Revision 1 rewires release 1.2's spare cells in Metal1, Via1, Metal2, Via2 and Metal3 alone. The layers named
# here are those that must not change: every layer above Metal3. The cells, fill and every mask below Metal1 are held
# by base_layers.
[frozen]
start = "build/lavenham_mcc/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change: release 1.2's spare cells are rewired on Metal1 to Metal3 and their vias, and every other mask is release 1.2's"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# Release 1.2's setup slack (+0.104 ns) less 20 ps.
[[goal]]
figure = "setup_slack_ns"
min = 0.084

[[mode]]
name = "func"
sdc = ["constraints/lavenham_mcc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lavenham_mcc_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The testbench again, with the release handshake checker bound into every slot queue. It reaches inside the
# design, so it cannot be the main bench, and it attaches only where mcc_slot_queue stands as a module (the RTL).
[[extra_bench]]
top = "lavenham_mcc_tb"
files = ["build/lavenham_mcc_rev1/tb/lavenham_mcc_tb.sv", "tb/mcc_release_check.sv"]
plusargs = ["+test=workload", "+test=formats", "+test=boundary", "+test=malformed", "+test=reset_core",
  "+test=reset_pkt", "+test=reset_axil", "+test=reset_all", "+test=mbist", "+test=axil", "+test=ring",
  "+test=step_one"]

# The committed hand-off views of revision 1 (make rev1_handoff) against those of this build.
[[rebuilt]]
committed = "views/rev1/lavenham_mcc.lef"
built = "build/lavenham_mcc_rev1/views/lavenham_mcc.lef"

[[rebuilt]]
committed = "views/rev1/lavenham_mcc_*.lib"
built = "build/lavenham_mcc_rev1/views/lavenham_mcc_*.lib"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chained after synthesis; the RTL drives scan_out low"

# The tester's budget for the chains is a quarter of the chain clock's period, in function and in shift.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Functional ports keep their budgets while the tester shifts.
[[timing.port]]
name = ["s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["duc_*"]
modes = ["shift"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

# CROSSINGS
# pkt_clk is asynchronous to core_clk and axil_clk, which share a phase.
[[crossing]]
scheme = "synchroniser"
from = ["cfg_enable", "dropped_gray", "malformed_gray", "packets_gray", "g_carrier[*].u_slot_queue.free_toggle_q",
  "g_carrier[*].u_slot_queue.full_toggle_q", "g_carrier[*].u_slot_queue.u_release_ack_sync.d",
  "g_carrier[*].u_slot_queue.u_release_req_sync.d", "u_core_reset.announce_n_q", "u_pkt_reset.announce_n_q",
  "u_ingress.u_request_sync.d[0]", "u_ingress.u_ring_clear_sync.d[0]", "u_mbist.u_acknowledge_sync.d[0]"]
reason = "descriptor full and free toggles, release handshake, announce levels, MBIST handshake, carrier enables and Gray counters, each through mcc_sync"

[[crossing]]
scheme = "reset"
from = ["pkt_rst_n"]
to = ["u_pkt_reset.stage1_q"]
reason = "the packet domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1_q"]
reason = "the core domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
to = ["u_axil_reset.stage1_q"]
reason = "the control domain's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_carrier[*].u_slot_queue.release_send_q"]
to = ["g_carrier[*].u_slot_queue.release_copy_q"]
reason = "release pointer, copied when the release toggle has passed its synchronizer and held until it is acknowledged"

[[crossing]]
scheme = "qualified"
from = ["g_carrier[*].u_slot_queue.slot0_timestamp_q", "g_carrier[*].u_slot_queue.slot1_timestamp_q",
  "g_carrier[*].u_slot_queue.slot0_start_q", "g_carrier[*].u_slot_queue.slot1_start_q",
  "g_carrier[*].u_slot_queue.slot0_length_q", "g_carrier[*].u_slot_queue.slot1_length_q"]
to = ["g_carrier[*].u_slot_queue.head_timestamp_q", "g_carrier[*].u_slot_queue.head_start_q",
  "g_carrier[*].u_slot_queue.head_length_q", "u_scheduler.visit_follow_timestamp", "u_scheduler.visit_second_first",
  "u_scheduler.visit_second_length"]
reason = "descriptor fields, written before the slot's full toggle and unchanged until its free toggle returns"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are not decoded"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, whose low bit is 0"
