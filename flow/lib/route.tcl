error "the routing stage is not written yet: flow/lib/route.tcl"
