# Port tile power grid

source $::env(FLOW_COMMON)/asap7.tcl
read_db $::env(TILE_BUILD)/2_floorplan.odb
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and M5 straps
define_pdn_grid -name tile -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 supply pins
# The straps alternate VDD and VSS every half pitch, with a VDD strap on the
# core's horizontal centre line. The set is then its own mirror image, so the
# R0 and MX copies of the tile offer the top the same pins at the same
# heights. They run the die's full width, where the top can reach them at any
# offset from its bumps.
set m6_width 0.288
set m6_pitch 5.4
set core [$block getCoreArea]
set core_height [expr {[$core dy] / 1000.0}]
set centre [expr {$core_height / 2}]
set half_pitch [expr {$m6_pitch / 2}]
set lowest [expr {-int(floor(($centre - $m6_width) / $half_pitch))}]
if {$lowest % 2 == 0} {
  set first POWER
} else {
  set first GROUND
}
add_pdn_stripe -grid tile -layer M6 -width $m6_width \
  -spacing [expr {$half_pitch - $m6_width}] -pitch $m6_pitch \
  -offset [expr {$centre + $lowest * $half_pitch}] \
  -starts_with $first -extend_to_boundary

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# strap vias
# Each M2-to-M5 via stack puts an M4 pad across a horizontal track. With a
# stack at every rail under every strap pair, the global route of the tile
# overflowed 406 gcell edges (303 on M4) after 60 rounds, all but 20 of them
# between x = 50 and 90 um, in the queue's centre (build/tile-s11). With the
# stacks thinned everywhere to every other rail of each strap's net, offset
# by one rail from the neighbouring strap, the route had no overflow, but a
# rail fed only every 10.8 um gave the routed tile-s9 a static drop of 0.686%
# on VDD and 0.563% on VSS against the tile's 0.4% share, worst at its
# north-east corner beyond the last VDD strap and under two large buffers at
# x = 39 um; inside the band the worst was 0.42%. So only the straps in that
# band are thinned, and every other strap feeds every rail.
set band_west 50.0
set band_east 90.0
if {[info exists ::env(TILE_STRAP_BAND)]} {
  lassign $::env(TILE_STRAP_BAND) band_west band_east
}
proc thin_strap_vias {core strap_offset strap_pitch row_height band_west band_east} {
  set removed 0
  foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        if {$layer ni {M2 M3 M4} || (![$box isVia] && $layer eq "M2")} {
          continue
        }
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$centre_x < $band_west || $centre_x > $band_east} {
          continue
        }
        set x [expr {$centre_x - [$core xMin] - $strap_offset}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 - [$core yMin]}]
        set strap [expr {int(floor(double($x) / $strap_pitch))}]
        set rail [expr {int(round(double($y) / $row_height)) / 2}]
        if {($strap + $rail) % 2 == 1} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  utl::info FLW 15 "$removed strap vias and pads on M2 to M4 removed between x = [ord::dbu_to_microns $band_west] and [ord::dbu_to_microns $band_east] um"
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
thin_strap_vias $core [expr {round(0.3 * $dbu)}] [expr {round(5.4 * $dbu)}] \
  [[[lindex [$block getRows] 0] getSite] getHeight] \
  [expr {round($band_west * $dbu)}] [expr {round($band_east * $dbu)}]

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TILE_BUILD)/3_pdn.odb
