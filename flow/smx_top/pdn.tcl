# Top power grid, built from the bump map

source $::env(TOP_KIT)
read_db $::env(TOP_BUILD)/2_floorplan.odb
set block [ord::get_db_block]
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# bump map
set bumps {}
set channel [open $::env(TOP_BUMPS)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line ,] column row x y net use pad
  set bump_x($column) $x
  set bump_y($row) $y
  set bump_pad $pad
  if {$use eq "sensor"} {
    set sensor [list $column $row $x $y]
  }
  lappend bumps [list $x $y $net $use]
}
close $channel
set columns [lsort -integer [array names bump_x]]
set rows [lsort -integer [array names bump_y]]
lassign $sensor sensor_column sensor_row sensor_x sensor_y

# standard cell rails and spine straps
# The spine keeps the tile's M5 and M6 pattern, so the two levels stack alike.
define_pdn_grid -name top -pins {}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The port bands between the core edge and the tile rows lie between two M6
# straps of the spine pattern, so each gets a pair of its own. A stripe's
# offset is its first centre line, measured from the core's corner.
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / $units}]
set core_y [expr {[$core yMin] / $units}]
set tile_bottom [$core yMax]
set tile_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "smx_tile"} {
    set tile_bottom [expr {min($tile_bottom, [[$inst getBBox] yMin])}]
    set tile_top [expr {max($tile_top, [[$inst getBBox] yMax])}]
  }
}
foreach band_centre [list [expr {($tile_bottom + [$core yMin]) / 2 / $units}] \
  [expr {($tile_top + [$core yMax]) / 2 / $units}]] {
  add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 0.768 -number_of_straps 1 \
    -offset [expr {$band_centre - $core_y - 0.192}]
}

# M7 straps
# They take the supply from M8 down to the spine's M6 straps and to the
# tiles' M6 pins. Over the spine they leave most M7 tracks to the crossbars.
set m7_width 0.544
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing 1.0 -pitch 10.8 -offset 2.0

# M8 and M9 straps
# Each bump row has M8 straps beneath it and each bump column M9 straps,
# VDD and VSS in turn within the bump's footprint, so a bump lands on the
# straps of its own rail. M8 is at most 2 um wide and two wide straps need
# 1 um between them. Next to the sensor bump, whose VDD the block cannot use,
# and at the die's outer edges, which lie farthest from a bump of either rail,
# the strap sets are doubled with a second set half a bump pitch away.
set strap_width 1.6
set strap_spacing 1.0
set pair_pitch [expr {2 * ($strap_width + $strap_spacing)}]
set pairs [expr {int(($bump_pad + $strap_spacing) / $pair_pitch)}]
set set_width [expr {$pairs * $pair_pitch - $strap_spacing}]
set bump_pitch [expr {$bump_x([lindex $columns 1]) - $bump_x([lindex $columns 0])}]

set m8_rows {}
foreach row $rows {
  lappend m8_rows $bump_y($row)
}
lappend m8_rows [expr {$bump_y([lindex $rows 0]) - $bump_pitch / 2}]
lappend m8_rows [expr {$bump_y([lindex $rows end]) + $bump_pitch / 2}]
lappend m8_rows [expr {$sensor_y - $bump_pitch / 2}] [expr {$sensor_y + $bump_pitch / 2}]
set m9_columns {}
foreach column $columns {
  lappend m9_columns $bump_x($column)
}
lappend m9_columns [expr {$bump_x([lindex $columns 0]) - $bump_pitch / 2}]
lappend m9_columns [expr {$bump_x([lindex $columns end]) + $bump_pitch / 2}]
lappend m9_columns [expr {$sensor_x - $bump_pitch / 2}] [expr {$sensor_x + $bump_pitch / 2}]

foreach y [lsort -real -unique $m8_rows] {
  add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $strap_spacing -pitch $pair_pitch \
    -number_of_straps $pairs -offset [expr {$y - $core_y - ($set_width - $strap_width) / 2}]
}
foreach x [lsort -real -unique $m9_columns] {
  add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_spacing -pitch $pair_pitch \
    -number_of_straps $pairs -offset [expr {$x - $core_x - ($set_width - $strap_width) / 2}]
}

# Cut pitches keep the via arrays under wide straps within the deck's spacing
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles
# Each tile offers its supplies as M6 straps across its full width. The top's
# M7 straps land on them wherever they cross.
define_pdn_grid -name tiles -macro -cells smx_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# The banks' supplies are M4 straps across their width. M5 stripes cross
# them and join the spine's M6 straps above.
define_pdn_grid -name banks -macro -cells fakeram_256x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

source [file join [file dirname [info script]] rail_feeds.tcl]
feed_edge_rails 1.0

# sensor bump
# The VDD straps and vias under the sensor bump's footprint go, so the block
# draws nothing from it. The keep-out below already holds no M1 to M7.
set half_pad [expr {$bump_pad / 2}]
set footprint [list [expr {round(($sensor_x - $half_pad) * $units)}] [expr {round(($sensor_y - $half_pad) * $units)}] \
  [expr {round(($sensor_x + $half_pad) * $units)}] [expr {round(($sensor_y + $half_pad) * $units)}]]
lassign $footprint cut_x1 cut_y1 cut_x2 cut_y2
set cuts 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box xMin] >= $cut_x2 || [$box xMax] <= $cut_x1 || [$box yMin] >= $cut_y2 || [$box yMax] <= $cut_y1} {
      continue
    }
    if {![$box isVia]} {
      set layer [$box getTechLayer]
      set type [$box getWireShapeType]
      if {[$layer getDirection] eq "VERTICAL"} {
        set pieces [list [list [$box xMin] [$box yMin] [$box xMax] $cut_y1] [list [$box xMin] $cut_y2 [$box xMax] [$box yMax]]]
      } else {
        set pieces [list [list [$box xMin] [$box yMin] $cut_x1 [$box yMax]] [list $cut_x2 [$box yMin] [$box xMax] [$box yMax]]]
      }
      foreach piece $pieces {
        lassign $piece x1 y1 x2 y2
        if {$x2 > $x1 && $y2 > $y1} {
          odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $type
        }
      }
    }
    odb::dbSBox_destroy $box
    incr cuts
  }
}
utl::info FLW 120 "$cuts VDD shapes cut under the sensor bump"

# bump pins and power sources
# Every bump but the sensor's lands on its rail's M9 straps under its
# footprint. Each landing becomes a pin of the rail, and its centre a source
# point in the list written for the sign-off configuration.
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  $supply setSpecial
  set terminal($net) [odb::dbBTerm_create $supply $net]
  $terminal($net) setIoType INOUT
  $terminal($net) setSigType [$supply getSigType]
  set points($net) {}
}
foreach bump $bumps {
  lassign $bump x y net use
  if {$use ne "source"} {
    continue
  }
  set pad_y1 [expr {round(($y - $half_pad) * $units)}]
  set pad_y2 [expr {round(($y + $half_pad) * $units)}]
  set found 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2 / $units}]
      if {abs($centre - $x) < $half_pad && [$box yMin] < $pad_y1 && [$box yMax] > $pad_y2} {
        set pin [odb::dbBPin_create $terminal($net)]
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] $pad_y1 [$box xMax] $pad_y2
        $pin setPlacementStatus FIRM
        lappend points($net) [format {["M9", %.3f, %.3f]} $centre $y]
        incr found
      }
    }
  }
  if {$found == 0} {
    utl::error FLW 121 "the $net bump at $x $y lands on no M9 strap of its rail"
  }
}
set sources [open $::env(TOP_BUILD)/power_sources.toml w]
foreach net {VDD VSS} {
  puts $sources "sources.$net = \[[join $points($net) {, }]\]"
}
close $sources
utl::info FLW 122 "power sources: [llength $points(VDD)] VDD and [llength $points(VSS)] VSS points on M9"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TOP_BUILD)/3_pdn.odb
