# Port tile floorplan: outline, rows, tracks, pins and taps

source $::env(FLOW_COMMON)/asap7.tcl
source $::env(FLOW_COMMON)/scan.tcl

read_verilog $::env(TILE_NETLIST)
link_design smx_tile
set_dont_use $dont_use
set block [ord::get_db_block]

# synthesised area, with scan
# Utilisation counts cells, scan flops and taps over the core, so the expected
# figure is for the netlist after the scan swap. Placement repair adds buffers
# and upsizes, 4% on the first full pass.
set placement_growth 1.04
set synchronisers [synchroniser_paths $::env(TILE_RTLIL) smx_tile]
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[is_flop $inst] && ![is_synchroniser $inst $synchronisers]} {
    set twin [scan_master $master]
    if {$twin != "NULL"} {
      set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / 1e6 - $area}]
    }
  }
}
utl::info FLW 10 [format "cells %.1f um2, scan swap %.1f um2" $cell_area $scan_area]

# outline
# The outline was fixed at RTL freeze, where the placed tile came to 58%. The
# core is 2:1 with an even number of rows (228), so that both edges carry a
# VSS rail and the R0 and MX copies of the tile look the same to the top. The
# width is a whole number of 0.432 um steps, where the site (0.054) and the M5
# pitch (0.048) meet. The die adds four rows and 20 sites all round for the
# pins.
set core_width 122.688
set core_height 61.560
set margin_x 1.08
set margin_y 1.08
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set placed_area [expr {($cell_area + $scan_area) * $placement_growth}]
utl::info FLW 11 [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site asap7sc7p5t

source $platform_dir/openRoad/make_tracks.tcl

# Signals stay on M2 to M5, and M1 carries only the cells' pins and rails
set_routing_layers -signal M2-M5 -clock M4-M5

# tie cells
# Synthesis leaves one tie cell for each constant. Each load gets its own.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

# pins
# The DSP data bit i and the crossbar data bit i share a column, so that each
# bit of the input register, the queue, the issue register, the return register
# and the reorder buffer can stack between its two pins. Control pins take the
# middle of each long edge, closest to the issue logic, and clk and rst_n its
# very centre, under the top's clock trunk.
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc place_edge_pin {name edge layer_name along} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge == "left"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set along [expr {round($along * 1000)}]
  set track [lindex $tracks 0]
  foreach candidate $tracks {
    if {abs($candidate - $along) < abs($track - $along)} {
      set track $candidate
    }
  }
  set track [expr {$track / 1000.0}]
  set width [expr {[$layer getWidth] / 1000.0}]
  set length [expr {8 * $width}]
  set inset [expr {$length / 2}]
  switch $edge {
    top {
      set location [list $track [expr {[[$block getDieArea] yMax] / 1000.0 - $inset}]]
      set size [list $width $length]
    }
    bottom {
      set location [list $track $inset]
      set size [list $width $length]
    }
    left {
      set location [list $inset $track]
      set size [list $length $width]
    }
  }
  place_pin -pin_name $name -layer $layer_name -location $location \
    -pin_size $size -placed_status
}

set north_control [concat [bus dsp_req_addr 12] [bus dsp_req_op 2] \
  dsp_req_valid dsp_req_ready dsp_stall dsp_rsp_valid]
set south_control [concat [bus xbar_req_addr 12] [bus xbar_req_op 2] \
  xbar_req_dep xbar_req_valid xbar_grant clk rst_n xbar_rsp_valid \
  xbar_rsp_sc_fail [bus xbar_busy 16]]
set centre_slots [llength $south_control]
set north_pad [expr {($centre_slots - [llength $north_control]) / 2}]
set north_centre [concat [lrepeat $north_pad ""] $north_control \
  [lrepeat [expr {$centre_slots - $north_pad - [llength $north_control]}] ""]]

set north {}
set south {}
set dsp_write [bus dsp_req_wdata 64]
set dsp_read [bus dsp_rsp_data 64]
set xbar_write [bus xbar_req_wdata 64]
set xbar_read [bus xbar_rsp_data 64]
for {set i 0} {$i < 64} {incr i} {
  if {$i == 32} {
    set north [concat $north $north_centre]
    set south [concat $south $south_control]
  }
  lappend north [lindex $dsp_write $i] [lindex $dsp_read $i]
  lappend south [lindex $xbar_write $i] [lindex $xbar_read $i]
}

set slot_pitch [expr {$core_width / [llength $south]}]
for {set slot 0} {$slot < [llength $south]} {incr slot} {
  set x [expr {$margin_x + ($slot + 0.5) * $slot_pitch}]
  if {[lindex $north $slot] != ""} {
    place_edge_pin [lindex $north $slot] top M5 $x
  }
  place_edge_pin [lindex $south $slot] bottom M5 $x
}

# The west edge holds four bands of core scan, one per chain from south to
# north, each pair at its band's centre. The ring port, the ring chain and
# scan_en sit in the middle, by the ring node.
for {set chain 0} {$chain < 4} {incr chain} {
  set y [expr {$margin_y + ($chain + 0.5) * $core_height / 4}]
  place_edge_pin "scan_in\[$chain\]" left M4 [expr {$y + 0.24}]
  place_edge_pin "scan_out\[$chain\]" left M4 [expr {$y - 0.24}]
}

set west [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data 8] \
  scan_en {scan_in[4]} {scan_out[4]} ring_out_valid [bus ring_out_data 8]]
set ring_pitch 0.48
set y [expr {$margin_y + $core_height / 2 - ([llength $west] - 1) * $ring_pitch / 2}]
foreach name $west {
  place_edge_pin $name left M4 $y
  set y [expr {$y + $ring_pitch}]
}

# taps
# The kit's taps every 25 um, alternating by row, keep every cell within the
# 30 um well-tie distance. They double as end caps.
set tap_distance 25
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_cell_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / 1e6}]
tapcell -distance $tap_distance \
  -tapcell_master [$tap_master getName] \
  -endcap_master [$tap_master getName]

set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $tap_cell_area}]
  }
}
utl::info FLW 12 [format "taps %.1f um2, expected utilisation %.1f%%" $tap_area \
  [expr {100 * ($placed_area + $tap_area) / ($core_width * $core_height)}]]

write_db $::env(TILE_BUILD)/2_floorplan.odb
