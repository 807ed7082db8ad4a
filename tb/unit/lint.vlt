`verilator_config
lint_off -file "/opt/pdk/*"
lint_off -rule UNUSEDSIGNAL -file "*" -match "Signal is not used: '*_ACCESS'"
lint_off -rule UNUSEDSIGNAL -file "*" -match "Signal is not driven, nor used: 'notifier'"
lint_off -rule UNUSEDSIGNAL -file "*/lavenham_mcc.v" -match "Signal is not used: 'scan_*'"
// AXI4-Lite addresses are word aligned, so the slave never looks at bits 1 and 0
lint_off -rule UNUSEDSIGNAL -file "*/mcc_axil_slave.v" -match "Bits of signal are not used: 's_axil_a?addr'?1:0?"
