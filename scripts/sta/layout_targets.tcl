# Final layout targets that the floorplan checks leave out: SLVT share, signal layers, the keep-out's wires

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$tech getDbUnitsPerMicron])}]
set level $::env(LAYOUT_LEVEL)

if {[info exists ::env(LAYOUT_EDIT)] && $::env(LAYOUT_EDIT) ne ""} {
  source $::env(LAYOUT_EDIT)
}

source [file join [file dirname [info script]] .. verdict.tcl]

proc overlaps {x1 y1 x2 y2 box} {
  return [expr {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]}]
}

# cells
# Cells are the logic, flops, buffers and ties. Taps, fill and decap carry
# no function and macros are no cells, so none of them counts.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" ||
      [regexp {^(DECAP|FILLER|TAPCELL)} $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  verdict slvt_share 0 "no standard cells in $::env(LAYOUT_DB)"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  verdict slvt_share [expr {$share <= 28.0}] [format "%.1f%% (%d of %d cells), limit 28%%" $share $slvt $cells]
}
puts "FIGURE ${level}_cells $cells"
puts "FIGURE ${level}_slvt_cells $slvt"

# signal wires
# Signals stay on M1 to M5 in the tile and M1 to M7 at the top, which leaves
# M8 and M9 to the grid. The keep-out must hold no signal metal below M8.
set limit [expr {$level eq "tile" ? "M5" : "M7"}]
set limit_level [[$tech findLayer $limit] getRoutingLevel]
# The keep-out is the placement blockage under the sensor bump of the map.
set keepout ""
if {$level eq "top"} {
  set channel [open $::env(CHECK_BUMPS)]
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] column row x y net use pad
    if {$use eq "sensor"} {
      set sensor_x [expr {$x * $units}]
      set sensor_y [expr {$y * $units}]
    }
  }
  close $channel
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[info exists sensor_x] && ![$blockage isSoft] && [$box xMin] <= $sensor_x && [$box xMax] >= $sensor_x &&
        [$box yMin] <= $sensor_y && [$box yMax] >= $sensor_y} {
      set keepout $box
    }
  }
  if {$keepout eq ""} {
    verdict keepout_wires 0 "no placement blockage under the sensor bump of $::env(CHECK_BUMPS)"
  }
}
set highest 0
set above {}
set inside {}
set routed 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      foreach layer $layers {
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        set routing_level [$layer getRoutingLevel]
        set highest [expr {max($highest, $routing_level)}]
        if {$routing_level > $limit_level} {
          lappend above [$net getName]
        }
        if {$keepout ne "" && $routing_level <= 7 &&
            [overlaps [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $keepout]} {
          lappend inside "[$net getName] on [$layer getName]"
        }
      }
    }
  }
}
set above [lsort -unique $above]
verdict signal_layers [expr {[llength $above] == 0}] [expr {[llength $above] ? \
  "[llength $above] nets above $limit, for example [join [lrange $above 0 4] {, }]" : \
  [expr {$routed ? "$routed routed nets, highest M$highest, limit $limit" : "no signal wires yet, limit $limit"}]}]
if {$keepout ne ""} {
  set inside [lsort -unique $inside]
  verdict keepout_wires [expr {[llength $inside] == 0}] [expr {[llength $inside] ? \
    "[llength $inside] signal shapes in the keep-out, for example [join [lrange $inside 0 4] {, }]" : \
    [format "no signal metal on M1 to M7 in %.1f x %.1f um" [expr {([$keepout xMax] - [$keepout xMin]) / $units}] \
      [expr {([$keepout yMax] - [$keepout yMin]) / $units}]]}]
}

if {$failures > 0} {
  puts "layout targets of the $level: $failures rules failed"
  exit 1
}
puts "layout targets of the $level: every rule passed"
