`verilator_config
lint_off -file "/opt/pdk/*"
lint_off -rule UNUSEDSIGNAL -file "*" -match "Signal is not used: '*_ACCESS'"
lint_off -rule UNUSEDSIGNAL -file "*" -match "Signal is not driven, nor used: 'notifier'"
lint_off -rule UNUSEDSIGNAL -file "*/lavenham_mcc.v" -match "Signal is not used: 'scan_*'"
