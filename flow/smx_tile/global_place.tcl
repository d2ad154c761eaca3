# Port tile global placement and scan stitch

source $::env(FLOW_COMMON)/asap7.tcl
source $::env(FLOW_COMMON)/constraints.tcl
source $::env(FLOW_COMMON)/scan.tcl
read_db $::env(TILE_BUILD)/4_scan.odb
read_constraints $::env(TILE_SDC)
set_dont_use $dont_use
source [file dirname [info script]]/rc.tcl
set block [ord::get_db_block]

# port buffers
# Each input then loads the top with one buffer by its pin, and each output is
# driven from one, whatever the logic behind it.
buffer_ports

# routing resources as the global route will see them
# The placer's routability mode judges congestion with the global router.
# Without the tile's signal layers and reserves it counted M6 to M9 as free
# and saw a peak of 1.2 where the global route later overflowed 1,364 gcell
# edges in the queue's centre, so it hardly inflated any cell there. The
# same settings as the global route stage are given here.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15

# global placement
# The density stays a little above the 58% utilisation, so that placement
# leaves some room along the wide buses for repair. At 0.80, which gives
# routability mode more filler area to inflate into, the global route after
# the tree overflowed more (1,626 edges against 1,050).
global_placement -timing_driven -routability_driven -density 0.65

# scan chains
# Four chains on clk and one on ring_clk, stitched once the flops have their
# places. Every scan flop must land on a chain.
stitch_level_chains $::env(TILE_BUILD)/5_scan_chains.txt {0 1 2 3} 4

write_db $::env(TILE_BUILD)/5_gplace.odb
