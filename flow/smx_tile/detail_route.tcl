# Port tile detailed routing

source $::env(FLOW_COMMON)/asap7.tcl
read_db $::env(TILE_BUILD)/8_groute.odb
set reports $::env(TILE_BUILD)/reports

# legalisation
# The resizer's setup repair on the global route's parasitics sized 80
# cells up besides its SLVT swaps, and 26 of them overlapped a neighbour
# (build/tile-s10). They are legalised here inside an incremental global
# route, so that the nets of the moved cells get new guides: 8.3 um of
# displacement in all, 29 nets routed again, no overflow, and setup at SS
# on the global route's parasitics from -4.8 to -7.5 ps (trial on the same
# database).
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
global_route -start_incremental
detailed_placement
global_route -end_incremental -verbose
check_placement -verbose

# decap and fill
# Decap goes in ahead of detailed routing, since decap cells placed after
# it can break spacing to the wires. The rest of the rows get plain fill.
# The RVT clock gates and SLVT cells need fill of their own flavour beside them.
set fill {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill
global_connect
check_placement -verbose

# Rounds
# The tile's route of a clean global route (tile-s8) came down from 38,632
# violations to one by round 32 and held that one through round 43, with
# rounds growing to 15 minutes; tile-s7 held three from round 32 to 43. The
# router's default of 64 rounds would take five more hours for nothing, so
# it stops after 34 rounds and writes its database, and whatever is left is
# listed from the report of the last round.
set_routing_layers -signal M2-M5 -clock M2-M5
detailed_route \
  -output_drc $reports/8_route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter 34 \
  -verbose 1

# ASAP7's LEF has no antenna rules and the kit no diode cell, so there is
# nothing to repair. The check confirms it on the routed wires.
check_antennas

write_db $::env(TILE_BUILD)/8_route.odb
