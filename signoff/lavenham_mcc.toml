include = "signoff/lavenham_mcc.limits.toml"
design = "design.json"
patience = 4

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
