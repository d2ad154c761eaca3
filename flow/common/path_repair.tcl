# Setup repair by cell swaps on failing paths, for the ECO stage on routed
# databases with extracted parasitics. Neither adds a cell or a net.

# threshold swaps
# Cells on failing setup paths take their SLVT twin, which has the LVT cell's
# footprint and pins, so no wire moves. The swaps stop where SLVT would pass
# the share of the cells given.
proc swap_failing_paths {share_limit slack_target args} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      incr cells
      if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt
      }
    }
  }
  set swapped 0
  for {set round 0} {$round < 20} {incr round} {
    set changed 0
    foreach end [find_timing_paths -path_delay max {*}$args -group_path_count 5000 -endpoint_path_count 1 \
                   -slack_max $slack_target] {
      foreach point [get_property $end points] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
        if {$inst eq "NULL" || $slvt >= $share_limit * $cells} {
          continue
        }
        set name [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin_name]} {
          continue
        }
        set twin [[ord::get_db] findMaster $twin_name]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
          incr slvt
          incr changed
        }
      }
    }
    incr swapped $changed
    if {$changed == 0} {
      break
    }
  }
  utl::info FLW 161 [format "%d cells swapped to SLVT, %d of %d cells SLVT" $swapped $slvt $cells]
}

# drivers on failing paths
# Each cell on a path under the slack asked for whose output slews over the
# limit takes the next drive strength of its family, for up to four rounds.
proc next_drive {master_name} {
  if {![regexp {^(.+?)x(\d+)f?_ASAP7_75t_(\w+)$} $master_name -> family strength vt]} {
    return ""
  }
  set best ""
  set best_strength 1000
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${family}x(\\d+)f?_ASAP7_75t_${vt}\$" [$master getName] -> other]
          && $other > $strength && $other < $best_strength} {
        set best [$master getName]
        set best_strength $other
      }
    }
  }
  return $best
}

proc size_up_paths {label slack_target slew_limit args} {
  set resized 0
  for {set round 0} {$round < 4} {incr round} {
    set changed 0
    foreach path [find_timing_paths -path_delay max {*}$args -group_path_count 2000 \
                    -endpoint_path_count 1 -slack_max $slack_target] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] == 0} {
          continue
        }
        if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $slew_limit} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set larger [next_drive [[$inst getMaster] getName]]
        if {$larger ne "" && [$inst swapMaster [[ord::get_db] findMaster $larger]]} {
          incr changed
        }
      }
    }
    incr resized $changed
    if {$changed == 0} {
      break
    }
  }
  utl::info FLW 168 "$resized cells resized on $label"
}

# drivers of pins over a slew limit
# Each cell that drives an input pin whose slew passes the limit takes the
# next drive strength of its family, for up to three rounds. Repair by
# buffering judges its new nets without wires, and after the route some of
# them came back over the limit by up to 3.5 ps (build/top-s8). A driver with
# no larger twin (a flip-flop, a macro, a port) is counted and left.
proc upsize_slew_drivers {slew_limit} {
  set resized 0
  set left [dict create]
  for {set round 0} {$round < 3} {incr round} {
    set drivers [dict create]
    foreach pin [get_pins -hierarchical -filter "direction == input" *] {
      if {[get_property $pin slew_max] <= $slew_limit} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    set changed 0
    foreach name [dict keys $drivers] {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        dict set left $name 1
        continue
      }
      set larger [next_drive [[$inst getMaster] getName]]
      if {$larger ne "" && [$inst swapMaster [[ord::get_db] findMaster $larger]]} {
        incr changed
      } else {
        dict set left $name 1
      }
    }
    incr resized $changed
    if {$changed == 0} {
      break
    }
  }
  utl::info FLW 183 "$resized drivers of pins over [format %.0f $slew_limit] ps slew resized, [dict size $left] left as they are"
}

# trunk of one clock tree
# The tree's root net gets its driver and the chain of single-load buffers
# and clock gates above it, and every buffer below it whose output reaches
# no register's clock pin, swapped to SLVT. The leaves keep their threshold.
# Returns the number of cells swapped.
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc swap_to_slvt {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin_name]} {
    return 0
  }
  set twin [[ord::get_db] findMaster $twin_name]
  return [expr {$twin ne "NULL" && [$inst swapMaster $twin]}]
}

# the clock input of a clock gate, the input of a buffer
proc clock_input_net {inst} {
  foreach pin {CLK A} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc swap_clock_trunk {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 180 "no clock net $net_name"
  }
  set trunk {}
  # the chain above the root net
  set inst [net_driver $net]
  while {$inst ne "NULL" && ([is_buffer $inst] || [is_clock_gate $inst])} {
    lappend trunk $inst
    set input [clock_input_net $inst]
    if {$input eq "NULL" || [llength [$input getITerms]] != 2} {
      break
    }
    set inst [net_driver $input]
  }
  # the buffers below it that drive no register
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_buffer $load]} {
          continue
        }
        set out_net [[$load findITerm Y] getNet]
        set drives_register 0
        foreach sink [$out_net getITerms] {
          if {[$sink isInputSignal] && ![is_buffer [$sink getInst]]} {
            set drives_register 1
          }
        }
        if {!$drives_register} {
          lappend trunk $load
          lappend next $out_net
        }
      }
    }
    set nets $next
  }
  set swapped 0
  foreach inst $trunk {
    if {[swap_to_slvt $inst]} {
      incr swapped
    }
  }
  utl::info FLW 181 "[llength $trunk] cells on the trunk of $net_name, $swapped swapped to SLVT: [lmap inst $trunk {$inst getName}]"
  return $swapped
}
