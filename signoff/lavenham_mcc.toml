include = "signoff/lavenham_mcc.limits.toml"
design = "design.json"
patience = 4
# axil_clk is core_clk divided outside the block, so the two share a phase.
related_clocks = [["core_clk", "axil_clk"]]

[files]
synth = "build/lavenham_mcc/1_synth.v"
odb = "build/lavenham_mcc/6_final.odb"
gds = "build/lavenham_mcc/6_final.gds"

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
files = ["tb/lavenham_mcc_tb.sv", "tb/mcc_release_check.sv"]
plusargs = ["+test=workload", "+test=formats", "+test=boundary +then=step_floor",
  "+test=malformed +then=state_read", "+test=reset_core", "+test=reset_pkt +then=counter_freeze",
  "+test=reset_axil", "+test=reset_all", "+test=mbist +then=mbist_enable", "+test=axil +then=flush",
  "+test=ring", "+test=step_one"]

# The committed hand-off views (make handoff) against those of this build.
[[rebuilt]]
committed = "views/lavenham_mcc.lef"
built = "build/lavenham_mcc/views/lavenham_mcc.lef"

[[rebuilt]]
committed = "views/lavenham_mcc_*.lib"
built = "build/lavenham_mcc/views/lavenham_mcc_*.lib"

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
