error "lavenham_mcc has no ECO yet: flow/lavenham_mcc/eco.tcl"
