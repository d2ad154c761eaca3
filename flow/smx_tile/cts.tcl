# Port tile clock tree and timing repair on it

source $::env(FLOW_COMMON)/asap7_corners.tcl
source $::env(FLOW_COMMON)/constraints.tcl
source $::env(FLOW_COMMON)/timing_summary.tcl
read_db $::env(TILE_BUILD)/6_place.odb
read_constraints $::env(TILE_SDC)
set_dont_use $dont_use
source [file dirname [info script]]/rc.tcl

# clock tree
# The platform estimates clock wires at M2's resistance. Our trunks run on M5,
# which is less than half of that, so the tree is built for M5. A file of
# values fitted to a routed tile (TILE_RC) gives the clock wire instead: on
# tile-s17b the clock nets ran 58% on M4 and 37% on M5, and the routed, gated
# branches came 40 ps later than the tree builder's estimate on M5 while the
# plain registers' tree came 7 ps later (build/tile-s18a).
if {![info exists ::env(TILE_LAYER_RC)] || $::env(TILE_LAYER_RC) eq ""} {
  set_wire_rc -clock -layer M5
}
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets
detailed_placement

# propagated clocks
# The port budgets count from the mean arrival at the registers, so the SDC
# is read again once the tree exists. OpenSTA can replace an input delay that
# has a reference pin only once, so this is the last read in this session.
set ::clock_tree_built 1
read_constraints $::env(TILE_SDC)
estimate_parasitics -placement

# scan chains on the tree
# The chains were stitched by location before the tree existed, so nearly
# every link crossed between gated branches and needed a hold buffer. They
# are stitched again along the tree ahead of hold repair. A link on one
# leaf net keeps 3 to 9 ps beyond the repair's margin at FF, so branches
# within 3 ps of the latest one left are taken nearest first.
source $::env(FLOW_COMMON)/scan.tcl
source [file dirname [info script]]/restitch.tcl
set chain_file [open $::env(TILE_BUILD)/5_scan_chains.txt w]
restitch_chains clk {0 1 2 3} $chain_file 3
restitch_chains ring_clk {4} $chain_file 3
close $chain_file
buffer_scan_ports
detailed_placement
estimate_parasitics -placement

report_stage_timing 7_cts_tree {SS FF}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# timing repair
# Hold is repaired at FF with a margin of 10 ps, which covers the few ps
# that flat timing at the top reads worse than the tile alone. The shift
# paths are repaired too, since scan_en is free in the flow mode.
# Setup repair may swap to SLVT (the specification allows 28% of cells);
# slew and hold repair stay within LVT.
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 10 -repair_tns 100
set_dont_use $slvt_cells
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 7_cts {SS FF}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

write_db $::env(TILE_BUILD)/7_cts.odb
