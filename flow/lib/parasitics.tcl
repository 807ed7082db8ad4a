# WIRE PARASITICS
source $rc_script
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
