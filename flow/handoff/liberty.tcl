# Timing model of the routed tile at one corner

source [file join [file dirname [info script]] tile_corner.tcl]

# constraints
# The tile's SDC in the views mode, without set_driving_cell and set_load.
# write_timing_model counts a driving cell into every arc from its port. It
# also keeps the SDC's 10 fF in each clock-to-output delay and then indexes
# that delay by the load outside the tile, so the top would count the load
# twice, 23 to 31 ps late at SS.
set channel [open $::env(HANDOFF_SDC)]
set constraints [read $channel]
close $channel
set sdc $::env(HANDOFF_VIEWS_SDC)
set channel [open $sdc w]
puts $channel [regsub -all -line {^\s*set_(driving_cell|load)\s.*$} $constraints {}]
close $channel
set ::clock_tree_built 1
read_sdc $sdc

write_timing_model -library_name smx_tile_$corner -cell_name smx_tile $::env(HANDOFF_LIB)
