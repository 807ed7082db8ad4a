error "the ECO stage is not written yet: flow/lib/eco.tcl"
