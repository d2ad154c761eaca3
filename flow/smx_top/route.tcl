# Top detailed route

source $::env(TOP_CORNERS_KIT)
read_db $::env(TOP_BUILD)/7_groute.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(TOP_BUILD)/reports

# ASAP7 has no antenna rules, so no diode is inserted. The rounds are capped
# at three, so that the route ends in bounded time and what is left goes to
# sign-off as violations. The first route of this top took 25 minutes for
# its first round on 8 threads and left 37,905 violations.
detailed_route -output_drc $reports/8_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 3 -verbose 1

write_db $::env(TOP_BUILD)/8_route.odb
