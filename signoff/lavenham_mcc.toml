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
