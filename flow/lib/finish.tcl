error "the finishing stage is not written yet: flow/lib/finish.tcl"
