# Holds the placed port tile to its floorplan and scan targets

# The top has targets of its own
if {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) eq "top"} {
  source [file join [file dirname [info script]] check_floorplan_top.tcl]
  exit
}

source $::env(FLOW_COMMON)/scan.tcl
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

# targets
# Utilisation is the placed, scan-inserted tile with its taps, without fill or
# decap, over the core. It may stray 2 points from 58%, which the outline
# absorbs at RTL freeze.
set utilisation_target 58.0
set utilisation_tolerance 2.0
set aspect_range {1.8 2.2}
set top_signal_layer M5
set supply_layer M6
set chain_domains {0 clk 1 clk 2 clk 3 clk 4 ring_clk}

source [file join [file dirname [info script]] verdict.tcl]

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# utilisation
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [$inst getName]
  }
  if {[$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilisation [expr {100 * $cell_area / $core_area}]
verdict utilisation [expr {abs($utilisation - $utilisation_target) <= $utilisation_tolerance}] \
  [format "%.1f%% (%.1f um2 of %.1f um2), target %.0f +/- %.0f" \
    $utilisation $cell_area $core_area $utilisation_target $utilisation_tolerance]

# outline
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
  [format "%.3f x %.3f um, %.2f:1" [um [$die dx]] [um [$die dy]] $aspect]

# keep-outs and macros
# The tile holds no macro, and nothing may keep cells or wires out of any
# part of it.
set keepouts [expr {[llength [$block getBlockages]] + [llength [$block getObstructions]] +
  [llength [$block getRegions]]}]
foreach inst [$block getInsts] {
  if {[$inst getHalo] != "NULL"} {
    incr keepouts
  }
}
verdict keepouts [expr {$keepouts == 0}] "$keepouts blockages, obstructions, regions or halos"
verdict macros [expr {[llength $macros] == 0}] "[llength $macros] macros"

# pin sides
# R0: DSP port north, crossbar south, ring and scan west, clk and rst_n within
# 2 um of the middle of the south edge.
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

set misplaced {}
set pin_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  switch -glob $name {
    dsp_* {set side north}
    xbar_* - clk - rst_n {set side south}
    ring_* - scan_* {set side west}
    default {set side any}
  }
  set actual [pin_side $bterm]
  if {$side != "any" && $actual != $side} {
    lappend misplaced "$name on $actual"
  }
  if {$name in {clk rst_n}} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
    if {$offset > 2.0} {
      lappend misplaced [format "%s %.2f um off the middle" $name $offset]
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getRoutingLevel]
    }
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "every signal pin on its edge"}]

# routing layers
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set highest_pin [tcl::mathfunc::max {*}$pin_layers]
set highest_routing [$block getMaxRoutingLayer]
verdict routing_layers [expr {$highest_routing <= $top_level && $highest_pin <= $top_level && [$block getMinRoutingLayer] >= 1}] \
  "signal routing M[$block getMinRoutingLayer] to M$highest_routing, pins up to M$highest_pin, limit $top_signal_layer"

# supply pins
# Both supplies have full-width pins on M6, each set its own mirror image about
# the horizontal centre line, so that R0 and MX copies present the same pins.
set supply_faults {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set centres {}
  if {$net != "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] == $supply_layer && [$box getDX] == [$die dx]} {
            lappend centres [expr {[$box yMin] + [$box yMax]}]
          }
        }
      }
    }
  }
  if {[llength $centres] == 0} {
    lappend supply_faults "$net_name has no full-width $supply_layer pin"
    continue
  }
  set mirrored {}
  foreach centre $centres {
    lappend mirrored [expr {2 * ([$die yMin] + [$die yMax]) - $centre}]
  }
  if {[lsort -integer $centres] != [lsort -integer $mirrored]} {
    lappend supply_faults "$net_name pins are not symmetric about the centre line"
  }
}
verdict supply_pins [expr {[llength $supply_faults] == 0}] \
  [expr {[llength $supply_faults] ? [join $supply_faults ", "] : "full-width $supply_layer pins, symmetric"}]

# scan chains
# Each chain is traced from its scan_in port through SI pins, and through any
# buffers or inverters that repair put on the way, to the AND gate and
# scan_out. Every flop but the synchroniser stages must be on a chain.
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin == "SI" || ($pin == "B" && [string match scan_out_gate_* [$inst getName]])} {
      lappend sinks $iterm
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] != "NULL"} {
        set sinks [concat $sinks [scan_sinks [$output getNet]]]
      }
    }
  }
  return $sinks
}

set synchronisers [synchroniser_paths $::env(TILE_RTLIL) smx_tile]
set chained {}
set chain_faults {}
set lengths {}
foreach {index domain} $chain_domains {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$bterm == "NULL" ? "NULL" : [$bterm getNet]}]
  set flops {}
  set end ""
  while {$net != "NULL"} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      lappend chain_faults "chain $index forks or breaks after [llength $flops] flops"
      break
    }
    set inst [[lindex $sinks 0] getInst]
    if {[string match scan_out_gate_* [$inst getName]]} {
      # The gate reaches its port directly or, after the clock tree stage,
      # through the port's buffer
      set output [[$inst findITerm Y] getNet]
      while {$output != "NULL"} {
        foreach port [$output getBTerms] {
          set end [$port getName]
        }
        set next "NULL"
        foreach load [$output getITerms] {
          if {[$load isInputSignal] && [regexp {^BUF} [[[$load getInst] getMaster] getName]]
              && [llength [$output getITerms]] == 2} {
            set next [[[$load getInst] findITerm Y] getNet]
          }
        }
        if {$end != "" || $next == "NULL"} {
          break
        }
        set output $next
      }
      break
    }
    if {[lsearch -exact $flops $inst] >= 0} {
      lappend chain_faults "chain $index loops"
      break
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$end != "scan_out\[$index\]"} {
    lappend chain_faults "chain $index does not reach scan_out\[$index\]"
  }
  foreach flop $flops {
    set clock [clock_port [$flop findITerm CLK]]
    if {$clock != $domain} {
      lappend chain_faults "chain $index holds [$flop getName] on $clock"
      break
    }
  }
  if {[llength $flops] > 0 && [is_synchroniser [lindex $flops end] $synchronisers]} {
    lappend chain_faults "chain $index ends on a synchroniser"
  }
  lappend lengths $domain [llength $flops]
  set chained [concat $chained $flops]
  puts [format "chain %d on %s: %d flops, %s" $index $domain [llength $flops] \
    [expr {[llength $flops] % 2 ? "inverting" : "not inverting"}]]
}

set unchained 0
set chained_names {}
foreach flop $chained {
  dict set chained_names [$flop getName] 1
}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ![is_synchroniser $inst $synchronisers] &&
      ![dict exists $chained_names [$inst getName]]} {
    incr unchained
  }
}
if {$unchained > 0} {
  lappend chain_faults "$unchained flops on no chain"
}
foreach domain [lsort -unique [dict values $chain_domains]] {
  set domain_lengths {}
  foreach {chain_domain length} $lengths {
    if {$chain_domain == $domain} {
      lappend domain_lengths $length
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$domain_lengths] - [tcl::mathfunc::min {*}$domain_lengths]}]
  if {$spread > 1} {
    lappend chain_faults "chains on $domain differ by $spread flops"
  }
}
verdict scan_chains [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [join $chain_faults ", "] : "[expr {[llength $chain_domains] / 2}] chains, balanced, one clock each"}]

if {$failures > 0} {
  puts "floorplan check: $failures rules failed"
  exit 1
}
puts "floorplan check: every rule passed"
