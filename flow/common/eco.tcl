# Timing ECO on a routed database

source $::env(ECO_CORNERS_KIT)
source $::env(FLOW_COMMON)/constraints.tcl
source $::env(FLOW_COMMON)/timing_summary.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/path_repair.tcl
read_db $::env(ECO_INPUT)
name_scan_port_nets

# A level synthesized without SLVT has no SLVT library in its database, so
# it has nothing to swap to. Its LEF is read in here.
if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
set ::clock_tree_built 1
read_constraints $::env(ECO_SDC)
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set build $::env(ECO_BUILD)
set stage $::env(ECO_STAGE)
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)

# parasitics of the routed layout
# Extracted in a session of its own: extraction drops the router's patches
# from the database it runs on, and the ECO's route then found about a
# million violations in its first round.
set spef $build/${stage}_before.spef
set ::env(EXTRACT_DB) $::env(ECO_INPUT)
set ::env(EXTRACT_SPEF) $spef
exec openroad -no_init -no_splash -exit [file join $::env(FLOW_COMMON) extract.tcl] >@ stdout 2>@ stderr
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
report_stage_timing ${stage}_before {SS FF} $build/reports

# trunks of clock trees (flow/common/path_repair.tcl)
# The tree builder balanced the tile's trees on placement parasitics, and
# after the route two of them came out of step (tile-s10). The plain-register
# tree, with five delay buffers above its root, clocked its registers 76 ps
# after the payload gate's branch, where the worst setup paths launched from
# it are captured; with its trunk in SLVT, setup at SS went from -69.3 to
# -40.8 ps and hold did not move (tile-s10b). The return gate's branch
# clocked the return registers about 50 ps after the tile's mean arrival,
# against which the crossbar's response data is budgeted; with that gate and
# its trunk in SLVT as well, the worst hold in func at SS went from -38.1 to
# -9.0 ps at sign-off, setup unchanged (tile-s10c). In a trial its leaves as
# well gained 6 ps at SS and 2 ps at FF for 53 ps of setup TNS, so they stay.
# The global-route stage makes the same swaps before the route; here they
# find the trunks already in SLVT on a tile routed from it.
if {[info exists ::env(ECO_FAST_TRUNKS)]} {
  foreach net_name $::env(ECO_FAST_TRUNKS) {
    swap_clock_trunk $net_name
  }
  report_stage_timing ${stage}_trunks {SS FF} $build/reports
}

# setup by threshold swaps (flow/common/path_repair.tcl)
# Setup repair by the resizer on the extracted parasitics crashed when it
# buffered (signal 11 after RSZ-0075) and had not ended its first pass of
# sizing after 25 minutes. The swaps stop where SLVT would pass 25% of the
# cells, under the 28% allowed.
if {$::env(ECO_SETUP_SLVT)} {
  swap_failing_paths 0.25 0
  report_stage_timing ${stage}_swapped {SS FF} $build/reports
}

# swaps alone
# Without a reroute the stage stops here, since a swap moves no pin. The
# drivers of pins over the slew limit given in ECO_SLEW_SWAP take SLVT too. On the
# dense tile, routing again only the nets that a repair with sizing on the
# failing setup paths had touched stalled at 20,551 violations against the
# wires that it held (tile-s9). The paths from the named inputs then take
# SLVT as well, in place of larger drivers. The tile's hold and slew repair
# is a stage of its own after this one, with the touched nets routed again.
if {$::env(ECO_REROUTE) eq "none"} {
  if {[info exists ::env(ECO_SIZE_PORTS)]} {
    swap_failing_paths 0.25 $::env(ECO_SIZE_SLACK) -from [get_ports $::env(ECO_SIZE_PORTS)]
    report_stage_timing ${stage}_ports {SS FF} $build/reports
  }
  if {[info exists ::env(ECO_SLEW_SWAP)]} {
    swap_slew_drivers $::env(ECO_SLEW_SWAP)
    report_stage_timing ${stage}_slew {SS FF} $build/reports
  }
  write_db $::env(ECO_OUTPUT)
  exit
}

# cells and connections before the repair
proc connections {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
  }
  return $result
}

remove_fillers
set before [connections]

# supply rails that a grid built before the feeds at the halos left unfed
if {[info exists ::env(ECO_RAIL_FEEDS)]} {
  source $::env(ECO_RAIL_FEEDS)
  feed_edge_rails 1.0
}

# drivers on failing paths (flow/common/path_repair.tcl), with a slew limit
# of 40 ps
# The top's DSP budgets count from the spine's mean register arrival, and the
# top clocks the tile's request clock gate well ahead of that mean, so a path
# to the gate's enable that meets the tile's own budget can still miss the
# top's. Those paths are sized for a slack of their own.
if {[info exists ::env(ECO_SIZE_PORTS)]} {
  size_up_paths "paths from $::env(ECO_SIZE_PORTS)" $::env(ECO_SIZE_SLACK) 40 -from [get_ports $::env(ECO_SIZE_PORTS)]
}
# ECO_SIZE_FAILING is the slack target in ps: a whole reroute moves every
# wire, so the sized paths are given a margin over the extracted estimate.
if {[info exists ::env(ECO_SIZE_FAILING)]} {
  size_up_paths "failing setup paths" $::env(ECO_SIZE_FAILING) 40
  report_stage_timing ${stage}_sized {SS FF} $build/reports
}

# Every repair from here on runs inside an incremental global route, so that
# the touched and new nets get guides. With the split ahead of the
# incremental route, six of its sixteen new nets had no guides, the detailed
# route left them without a wire, and sign-off's LVS found those six open
# (build/top-s5); with the long-wire buffers ahead of it, one net of tile-s16
# had no wire after its whole reroute. The sizing above makes no net, so the
# nets it touches keep their guides. With the sizing inside the incremental
# route, the tile's whole reroute after the same repair came out at -141.1 ps
# at SS before the swaps and -107.3 ps after them, against -118.1 and
# -57.2 ps with it outside (tile-s14); the detailed route itself repeats its
# result at any thread count.
global_route -start_incremental

# long wires on the failing paths (flow/common/path_repair.tcl): ECO_WIRE_DELAY
# is the wire delay in ps at which a net on a failing path gets a buffer
if {[info exists ::env(ECO_WIRE_DELAY)]} {
  buffer_long_wires 0 $::env(ECO_WIRE_DELAY) BUFx12f_ASAP7_75t_SL
  report_stage_timing ${stage}_wires {SS FF} $build/reports
}

# clock leaves far from their registers
# The tree builder can leave a leaf buffer far from the registers that it
# drives. On the top, the ring clock's leaf buffers sat up to 117 um from
# their registers' centre, and those leaves broke the clock slew limit. Each
# such buffer moves to the centre of its loads, and the longer wire is then
# the one above it, which drives a single buffer pin.
proc move_clock_leaves {distance} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set moved 0
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet* [$net getName]]} {
      continue
    }
    set driver NULL
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
      }
    }
    if {$driver eq "NULL" || $loads < 2 || ![string match clkbuf* [$driver getName]]} {
      continue
    }
    set centre_x [expr {$sum_x / $loads}]
    set centre_y [expr {$sum_y / $loads}]
    lassign [$driver getLocation] x y
    if {abs($centre_x - $x) + abs($centre_y - $y) > $distance * $dbu} {
      $driver setLocation $centre_x $centre_y
      incr moved
    }
  }
  utl::info FLW 165 "$moved clock leaf buffers moved to their loads"
}


# clock sinks far from their driver
# A leaf can drive two groups of registers far apart: on the top, one ring
# leaf drove seven registers at x = 188 um and one at x = 3 um, and moving
# the buffer to the centre of its loads left both groups 35 to 150 um away
# (302 ps clock-pin slew at TT). Wire buffers that slew repair put on clock
# nets have the same fault. Every clock pin further than the distance from
# its driver goes to a new buffer of the tree's own cell at the centre of
# the far pins near it (within half the distance of the furthest one).
# The wire from the driver to that buffer gets repeaters as well, so that no
# leg is longer than the distance: with the buffer alone, a ring leaf drove
# 205 um of wire to clksplit_7 (430 ps at its input, 94.6 ps of hold lost at
# FF, build/top-s6). A far pin that is itself a lone buffer's input gets the
# repeaters only.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# A buffer of the master at (x, y) between the net and a new net; returns the new net.
proc clock_buffer_after {net master name x y} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    utl::error FLW 173 "$name is taken"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType [$net getSigType]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $new_net
}

proc split_far_clock_sinks {distance master_name prefix {only_nets {}}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set limit [expr {$distance * $dbu}]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 167 "no cell $master_name"
  }
  # Clock pins by net, traced from the clock ports through buffers,
  # inverters and clock gates. The pins judged are the sinks' (registers,
  # clock gates, SRAMs, tiles) and the inputs of buffers that a split put
  # in; the tree's own trunks stay as built, but for the nets named.
  set nets [dict create]
  set queue {}
  foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match *clksplit* [$inst getName]] || [$net getName] in $only_nets
          || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        dict lappend nets [$net getName] $iterm
      }
      if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  set added 0
  set repeaters 0
  set split_nets 0
  foreach name [lsort [dict keys $nets]] {
    if {[llength $only_nets] > 0 && $name ni $only_nets} {
      continue
    }
    set net [$block findNet $name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [pin_xy $driver] dx dy
    set far {}
    foreach iterm [dict get $nets $name] {
      lassign [pin_xy $iterm] x y
      set d [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$d > $limit} {
        lappend far [list $d $x $y $iterm]
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    incr split_nets
    set far [lsort -integer -decreasing -index 0 $far]
    while {[llength $far] > 0} {
      lassign [lindex $far 0] d sx sy
      set group {}
      set rest {}
      foreach sink $far {
        lassign $sink d x y iterm
        if {abs($x - $sx) + abs($y - $sy) <= $limit / 2} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set cx [expr {double($sum_x) / [llength $group]}]
      set cy [expr {double($sum_y) / [llength $group]}]
      set lone_buffer [expr {[llength $group] == 1
        && [string match BUF* [[[[lindex $group 0 3] getInst] getMaster] getName]]}]
      # Legs of at most the limit from the driver to the group: a repeater
      # between each two, then the group's own buffer at its centre.
      set legs [expr {int(ceil((abs($cx - $dx) + abs($cy - $dy)) / $limit))}]
      set leg $net
      for {set k 1} {$k < $legs} {incr k} {
        set f [expr {double($k) / $legs}]
        set leg [clock_buffer_after $leg $master ${prefix}_$added \
                   [expr {$dx + $f * ($cx - $dx)}] [expr {$dy + $f * ($cy - $dy)}]]
        incr added
        incr repeaters
      }
      if {!$lone_buffer} {
        set leg [clock_buffer_after $leg $master ${prefix}_$added $cx $cy]
        incr added
      }
      foreach sink $group {
        set iterm [lindex $sink 3]
        $iterm disconnect
        $iterm connect $leg
      }
    }
  }
  utl::info FLW 166 "$added clock buffers ($repeaters of them repeaters) added on $split_nets nets for pins over $distance um from their driver"
}

# Nets that lose the tree's double-spacing rule. On the top, the register
# tree's root net kept an M2 spacing violation against the keep-out's
# obstruction, the route's last one, where it passes the keep-out's edge.
if {[info exists ::env(ECO_PLAIN_RULE_NETS)]} {
  foreach name $::env(ECO_PLAIN_RULE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 174 "no net $name"
    }
    $net setNonDefaultRule NULL
  }
}

# repair
# The clock tree's changes, then slew and capacitance, then hold at FF and SS
# together, inside the incremental global route started above.
if {[info exists ::env(ECO_CLOCK_LEAF_DISTANCE)]} {
  move_clock_leaves $::env(ECO_CLOCK_LEAF_DISTANCE)
}
if {[info exists ::env(ECO_CLOCK_SPLIT_DISTANCE)]} {
  set split_nets {}
  if {[info exists ::env(ECO_CLOCK_SPLIT_NETS)]} {
    set split_nets $::env(ECO_CLOCK_SPLIT_NETS)
  }
  split_far_clock_sinks $::env(ECO_CLOCK_SPLIT_DISTANCE) BUFx12_ASAP7_75t_L clksplit_${stage} $split_nets
}
# Slew repair with a margin, since the whole reroute moves wires: after the
# second pass's reroute, 90 pins were over the limit at SS (build/top-s6).
set design_margins {}
if {[info exists ::env(ECO_SLEW_MARGIN)]} {
  lappend design_margins -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
}
repair_design {*}$design_margins
if {[info exists ::env(ECO_SLEW_UPSIZE)]} {
  upsize_slew_drivers $::env(ECO_SLEW_UPSIZE)
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Every placed core cell that overlaps the window moves out of it to the
# side given (west, east, or the nearer of the two), and the window is blocked
# while the moved cells are legalised. Returns the number of cells moved.
set halo_blockages {}
proc move_cells_out {x1 y1 x2 y2 side} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
      continue
    }
    set width [expr {[$box xMax] - [$box xMin]}]
    if {$side eq "west" || ($side eq "nearer" && [$box xMin] + [$box xMax] < $x1 + $x2)} {
      $inst setLocation [expr {$x1 - $width}] [$box yMin]
    } else {
      $inst setLocation $x2 [$box yMin]
    }
    incr moved
  }
  lappend ::halo_blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  return $moved
}

# cells at the keep-out's east and west edges
# The route's last violation on the top was M2 spacing between the pin of a
# cell that abuts the keep-out and the keep-out's obstruction: at its west
# edge after the second pass (build/top-s6), at its east edge after the
# third (build/top-s7). Every cell within the halo of those edges moves out
# of it. The keep-out is the block's M1 obstruction; its north and south
# edges have no rows beside them.
if {[info exists ::env(ECO_KEEPOUT_HALO)]} {
  set halo [expr {round($::env(ECO_KEEPOUT_HALO) * [$block getDbUnitsPerMicron])}]
  set keepouts {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1"} {
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $keepouts] == 0} {
    utl::error FLW 178 "no keep-out obstruction on M1"
  }
  set moved 0
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    incr moved [move_cells_out [expr {$x1 - $halo}] $y1 $x1 $y2 west]
    incr moved [move_cells_out $x2 $y1 [expr {$x2 + $halo}] $y2 east]
  }
  utl::info FLW 179 "$moved cells moved out of the keep-out's $::env(ECO_KEEPOUT_HALO) um halo"
}

# cells at the input route's own violations
# The band grid's whole reroutes ended with their last violations, M2 shorts
# and M3 spacings to VSS, beside the strap via stacks in the band at x = 66
# and 77 um, and held them from round 23 to the last (build/tile-s14). The
# cells under each violation, grown by ECO_VIOLATION_HALO um, move out of it
# to the nearer side, so that their pins come off the via stack.
if {[info exists ::env(ECO_VIOLATION_HALO)]} {
  if {![info exists ::env(ECO_ROUTE_REPORT)] || ![file exists $::env(ECO_ROUTE_REPORT)]} {
    utl::error FLW 186 "ECO_VIOLATION_HALO needs the input route's report in ECO_ROUTE_REPORT"
  }
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(ECO_VIOLATION_HALO) * $dbu)}]
  set report [open $::env(ECO_ROUTE_REPORT)]
  set windows {}
  while {[gets $report line] >= 0} {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend windows [list [expr {round($x1 * $dbu) - $halo}] [expr {round($y1 * $dbu) - $halo}] \
        [expr {round($x2 * $dbu) + $halo}] [expr {round($y2 * $dbu) + $halo}]]
    } elseif {[regexp {bbox} $line]} {
      utl::error FLW 187 "unparsed line in $::env(ECO_ROUTE_REPORT): $line"
    }
  }
  close $report
  if {[llength $windows] == 0} {
    utl::error FLW 188 "no violation in $::env(ECO_ROUTE_REPORT)"
  }
  set moved 0
  foreach window $windows {
    incr moved [move_cells_out {*}$window nearer]
  }
  utl::info FLW 189 "$moved cells moved out of [llength $windows] windows round the input route's violations"
}

# legalisation of the new, resized and moved cells only
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach blockage $halo_blockages {
  odb::dbBlockage_destroy $blockage
}

# wires of every net whose pins changed or moved
set after [connections]
set touched {}
dict for {name record} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $record} {
    foreach {pin net} [lindex $record 2] {
      dict set touched $net 1
    }
    if {[dict exists $before $name]} {
      foreach {pin net} [lindex [dict get $before $name] 2] {
        dict set touched $net 1
      }
    }
  }
}

# nets of the input route's own violations
# With its wire held, a net that the route left in violation keeps it, so it
# is routed again as well. The report writes names as the database holds
# them, brackets escaped.
if {[info exists ::env(ECO_ROUTE_REPORT)]} {
  if {![file exists $::env(ECO_ROUTE_REPORT)]} {
    utl::error FLW 170 "$::env(ECO_ROUTE_REPORT): no report of the input route"
  }
  set report [open $::env(ECO_ROUTE_REPORT)]
  set violating [dict create]
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach {source name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched $name 1
          dict set violating $name 1
        }
      }
    }
  }
  close $report
  utl::info FLW 171 "[dict size $violating] nets in the input route's violations routed again"
}

set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 160 "[dict size $touched] nets touched by the repair, $destroyed wires removed"

# A large repair is routed again as a whole. On the top, 1,741 touched nets
# made 17,159 violations in the first round of an incremental route, which
# then stalled near 300, while the same router took the whole top from
# 18,754 to none. Every wire goes, and the guides stay.
# Otherwise every net keeps its guides, and the untouched nets their wires as
# well. With the guides of the nets that kept their wires cleared, the router
# dropped those wires: after such a route of a tile repair's 1,478 touched
# nets, 1,491 of the tile's 28,449 nets had wires left, and sign-off's LVS
# found 26,922 nets open (build/tile-eco2-test).
global_route -end_incremental -allow_congestion
if {$::env(ECO_REROUTE) eq "all"} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 164 "$destroyed wires removed for a full detailed route"
}

# route
# The router can stop with DRT-1231, a pin with no access point, on a net
# that the repair did not touch but whose neighbour moved. That net's wires
# go as well, and the route starts again.
set route_options [list -output_drc $build/reports/${stage}_drc.rpt -verbose 1]
if {[info exists ::env(ECO_ROUTE_ROUNDS)]} {
  lappend route_options -droute_end_iter $::env(ECO_ROUTE_ROUNDS)
}
for {set attempt 0} {1} {incr attempt} {
  if {![catch {tee -variable route_log "detailed_route $route_options"} message]} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {[llength $pins] == 0 || $attempt == 5} {
    utl::error FLW 162 "detailed route failed: $message"
  }
  global_route -start_incremental
  foreach {line pin} $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    # reconnected, so that the incremental route counts the net as changed
    $iterm disconnect
    $iterm connect $net
    utl::info FLW 163 "no access point at $pin, [$net getName] routed again"
  }
  global_route -end_incremental -allow_congestion
}

# Every signal net with a driver and a load has a wire after the route. On
# the database of the route that dropped the untouched nets' wires above,
# this finds 26,922 nets without one, the nets that LVS found open.
# The routed database is kept beside the output for a look at those nets.
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET}} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}
set unrouted [unrouted_nets]
if {[llength $unrouted] > 0} {
  write_db $build/${stage}_unrouted.odb
  utl::error FLW 182 "[llength $unrouted] nets have no wire after the route: [lrange $unrouted 0 19]"
}

# fill
# Plain fillers only. Decap cells placed after routing can break spacing to
# the wires.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement

estimate_parasitics -global_routing
report_stage_timing ${stage}_global_route {SS FF} $build/reports

write_db $::env(ECO_OUTPUT)
