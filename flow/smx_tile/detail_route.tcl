# Port tile detailed routing

source $::env(FLOW_COMMON)/asap7.tcl
read_db $::env(TILE_BUILD)/8_groute.odb
set reports $::env(TILE_BUILD)/reports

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
