# Setup at the sampled ports of the routed tile, at one corner

source [file join [file dirname [info script]] tile_corner.tcl]

source [file join [file dirname [info script]] ports.tcl]
measure_ports $::env(HANDOFF_CSV)
