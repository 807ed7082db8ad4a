error "the clock tree stage is not written yet: flow/lib/cts.tcl"
