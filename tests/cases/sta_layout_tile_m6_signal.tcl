# A signal wire of the tile on M6, the layer of its supply pins
# expect: FAIL signal_layers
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
$encoder newPath [$tech findLayer M6] ROUTED
$encoder addPoint [expr {round(10 * $units)}] [expr {round(20 * $units)}]
$encoder addPoint [expr {round(30 * $units)}] [expr {round(20 * $units)}]
$encoder end
