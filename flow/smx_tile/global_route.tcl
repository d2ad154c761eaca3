# Port tile global routing and repair on its parasitics

source $::env(FLOW_COMMON)/asap7_corners.tcl
source $::env(FLOW_COMMON)/constraints.tcl
source $::env(FLOW_COMMON)/timing_summary.tcl
read_db $::env(TILE_BUILD)/7_cts.odb
set ::clock_tree_built 1
read_constraints $::env(TILE_SDC)
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set reports $::env(TILE_BUILD)/reports

# layers
# The tile is a partition. Its signals stay on M2 to M5, and M6 holds only
# its supply pins. Horizontal tracks are the short ones in the queue, so M4
# keeps the smaller reserve. Clock nets may use M2 as well: held to M4 and
# M5, every horizontal clock wire sat on M4, and the route overflowed 1,050
# gcell edges (915 on M4) against 397 (301) with M2 open to them.
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15

# The tree's double-spacing rule on its root nets kept the global router
# undoing it net by net, with no end after 15 minutes, in the crowded queue.
# The rule is taken off, so every clock net routes at normal spacing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# global route
# With the grid's strap vias thinned, a few gcell edges were left one track
# over after 30 rounds of rerouting and none after 60.
pin_access
global_route -verbose -allow_congestion -congestion_iterations 60 \
  -congestion_report_file $reports/8_groute_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing 8_groute_first {SS FF}

# repair
# The global route reads setup -187 ps at SS where placement had read +4 ps,
# and the routed, extracted tile read another 97 ps worse than its global
# route (tile-s9: -204.7 to -301.5 ps). So setup is repaired here against a
# margin of 80 ps, which stands in for the extraction's extra delay, with
# SLVT cells allowed (the specification allows 28%). Hold is repaired here
# too, at FF with 15 ps of margin, since a repair with new cells after the
# route stalled the router (tile-s9: -40.3 ps after the route).
# The top missed setup by up to 54 ps on dsp_req_valid into the request
# clock gate's enable, so that port is taken 100 ps later for this repair
# only.
if {![info exists ::core_edge]} {
  utl::error FLW 172 "the tile SDC did not set core_edge"
}
set dsp_valid [get_ports dsp_req_valid]
set dsp_valid_budget [expr {0.44 * $::core_period}]
set_input_delay {*}$::core_edge -max [expr {$dsp_valid_budget + 100}] $dsp_valid
repair_design
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 80 -repair_tns 100 -max_passes 40 -verbose
set_dont_use $slvt_cells
repair_timing -hold -hold_margin 15 -verbose
set_input_delay {*}$::core_edge -max $dsp_valid_budget $dsp_valid
report_stage_timing 8_groute_repaired {SS FF}
detailed_placement
optimize_mirroring
check_placement -verbose

# The repaired cells are routed again from the start: an incremental route
# of repaired nets ended with congestion.
global_route -verbose -allow_congestion -congestion_iterations 60 \
  -congestion_report_file $reports/8_groute_repair.rpt

estimate_parasitics -global_routing
report_stage_timing 8_groute {SS FF}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

write_db $::env(TILE_BUILD)/8_groute.odb
