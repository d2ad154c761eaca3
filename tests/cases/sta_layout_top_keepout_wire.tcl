# A signal wire on M3 straight through the keep-out, under the sensor bump
# expect: FAIL keepout_wires
set channel [open $::env(CHECK_BUMPS)]
while {[gets $channel line] >= 0} {
  lassign [split $line ,] column row x y net use pad
  if {$use eq "sensor"} {
    set sensor_x [expr {round($x * $units)}]
    set sensor_y [expr {round($y * $units)}]
  }
}
close $channel
# Any signal net will do. On a fully routed level it loses its own wire first.
foreach candidate [$block getNets] {
  if {[$candidate getSigType] eq "SIGNAL"} {
    set net $candidate
    break
  }
}
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint [expr {$sensor_x - round(20 * $units)}] $sensor_y
$encoder addPoint [expr {$sensor_x + round(20 * $units)}] $sensor_y
$encoder end
