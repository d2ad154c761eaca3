# Top clock tree, timing repair at SS and FF, and legalisation

source $::env(TOP_CORNERS_KIT)
source $::env(FLOW_COMMON)/constraints.tcl
source $::env(FLOW_COMMON)/scan.tcl
read_db $::env(TOP_BUILD)/5_gplace.odb
read_constraints $::env(TOP_SDC)
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform estimates clock wires at 51 ohm/um, and the tree runs on M5
# with 19.
set_wire_rc -clock -layer M5

# SRAM clocks off the tree
# The tree builder puts macros on a tree of their own, which clocked a top's
# SRAMs 150 ps ahead of its registers. The banks' clock pins leave the net
# now and join the register tree once it is built.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set clock_pin [$inst findITerm clk]
    lappend banks [list $inst [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}

# clock tree
# The tiles are sinks with the insertion delay that their timing views give,
# so the tree reaches their clock pins that much earlier than its own
# registers.
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# tile clocks
# The tree builder left the tiles' clock pins up to 120 ps apart on clk, the
# west tiles latest, and up to 380 ps apart on ring_clk, where it delayed the
# east tiles to the spine's ring registers. Both halves of the arbitration
# loop and the return path cross into every tile, and the ring passes from
# each tile to the next, so each earlier tile gets one buffer ahead of its
# pin for every 28 ps that it leads the latest. On ring_clk the skew had cost
# up to ten hold buffers on every ring bit between a west and an east tile.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "smx_tile"} {
    lappend tiles $inst
  }
}
foreach clock_pin {clk ring_clk} {
  set latest 0
  foreach inst $tiles {
    set latest [expr {max($latest, [arrival [$inst getName]/$clock_pin])}]
  }
  foreach inst $tiles {
    set name [$inst getName]
    set box [[$inst findITerm $clock_pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    if {$clock_pin eq "clk"} {
      if {[$inst getOrient] eq "MX"} {
        set y [expr {[[$inst getBBox] yMax] / 1000.0 + 1.0}]
      } else {
        set y [expr {[[$inst getBBox] yMin] / 1000.0 - 1.0}]
      }
    } else {
      set x [expr {[[$inst getBBox] xMin] / 1000.0 - 2.0}]
    }
    set added [expr {int(round(($latest - [arrival $name/$clock_pin]) / 28.0))}]
    for {set k 0} {$k < $added} {incr k} {
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets -of_objects [get_pins $name/$clock_pin]] \
        -load_pins [get_pins $name/$clock_pin] -location [list $x $y] -buffer_name ${name}_${clock_pin}_delay_$k
    }
  }
  estimate_parasitics -placement
  foreach inst $tiles {
    set name [$inst getName]
    utl::info FLW 132 [format "%s: %s pin at %.1f ps, latest %.1f ps" $name $clock_pin [arrival $name/$clock_pin] $latest]
  }
}

# Returns 1 when a clock net reaches its port through buffers alone
proc ungated {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# SRAM clocks on the register tree
# Each facing pair of banks gets one tree buffer in its pin channel. Its tap
# is the clock net, on the path from the root to the nearest register leaf,
# that clocks the later bank of the pair 30 ps ahead of the registers' mean:
# the return path into the tiles has less slack than the request path into
# the banks.
# Hung on leaf nets instead, the banks lay up to 140 um from the leaf buffer
# and were clocked 320 ps late.
set leaf_buffers {}
set leaves {}
set register_sum 0.0
set register_count 0
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [clock_port [$inst findITerm CLK]] ne "clk" || ![ungated $net]} {
    continue
  }
  set register_sum [expr {$register_sum + [arrival [$inst getName]/CLK]}]
  incr register_count
  if {[lsearch -exact $leaves $net] >= 0} {
    continue
  }
  lappend leaves $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
      set buffer [$iterm getInst]
      lappend leaf_buffers [list $buffer [centre $buffer x] [centre $buffer y]]
    }
  }
}
set bank_target [expr {$register_sum / $register_count - 30}]

# The clock nets from a buffer's input up to the root buffer, each with the
# arrival at its driver
proc ancestors {buffer} {
  set chain {}
  set net [[$buffer findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    lappend chain [list $net [arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

# The banks of a facing pair share a pin channel, so each pair gets its own
# buffer there. One buffer for a row of four drove 113 fF at 195 ps of slew
# and clocked the far pair 70 ps after the near one.
set pairs {}
foreach bank $banks {
  lassign $bank inst original
  set box [$inst getBBox]
  set side [expr {[$box xMin] < [[$block getDieArea] xMax] / 2 ? "west" : "east"}]
  set pin_box [[$inst findITerm clk] getBBox]
  dict lappend pairs "$side [$box yMin]" \
    [list $inst [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
}
set bank_pairs {}
dict for {row pins} $pairs {
  set pins [lsort -integer -index 1 $pins]
  lappend bank_pairs [lrange $pins 0 1] [lrange $pins 2 3]
}

set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set pair_index 0
foreach pair $bank_pairs {
  set members [lmap pin $pair {lindex $pin 0}]
  set x [expr {([lindex $pair 0 1] + [lindex $pair 1 1]) / 2}]
  set y [lindex $pair 0 2]
  set best ""
  foreach leaf $leaf_buffers {
    lassign $leaf buffer leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 130 "no register leaf for the banks [lmap inst $members {$inst getName}]"
  }
  set chain [ancestors $best]
  set name bank_pair_${pair_index}_clock
  incr pair_index
  set driver [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach inst $members {
    [$inst findITerm clk] connect $net
  }
  $driver setLocation [expr {round($x)}] [expr {round($y)}]
  $driver setPlacementStatus PLACED

  # First on the leaf's own input net, which gives the delay of the pair's
  # buffer and wires to its later bank, then on the net that meets the target.
  lassign [lindex $chain 0] tap tap_arrival
  [$driver findITerm A] connect $tap
  estimate_parasitics -placement
  set latest_bank 0
  foreach inst $members {
    set latest_bank [expr {max($latest_bank, [arrival [$inst getName]/clk])}]
  }
  set pair_delay [expr {$latest_bank - $tap_arrival}]
  set best_error ""
  foreach link $chain {
    lassign $link candidate candidate_arrival
    set error [expr {abs($candidate_arrival + $pair_delay - $bank_target)}]
    if {$best_error eq "" || $error < $best_error} {
      set tap $candidate
      set best_error $error
    }
  }
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $tap
  estimate_parasitics -placement
  set latest_bank 0
  foreach inst $members {
    set latest_bank [expr {max($latest_bank, [arrival [$inst getName]/clk])}]
  }
  utl::info FLW 131 [format "banks %s from %s at %.1f ps, target %.1f ps" [lmap inst $members {$inst getName}] \
    [$tap getName] $latest_bank $bank_target]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Port budgets count from the mean arrival at the registers, which the tree
# has now fixed.
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
estimate_parasitics -placement

# repair
# Setup first, then hold with a margin for the difference between placement
# estimates and routed parasitics.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
detailed_placement
check_placement
estimate_parasitics -placement

# timing at SS and FF
set reports $::env(TOP_BUILD)/reports
report_clock_skew
report_clock_latency -include_internal_latency
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {SS FF} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $reports/6_cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $reports/6_cts_hold_$corner.rpt
}
report_design_area

write_db $::env(TOP_BUILD)/6_cts.odb
