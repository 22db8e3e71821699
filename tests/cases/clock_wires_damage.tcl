read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Run 20 um of the core_clk net west to east on M7 through the middle of the die.
set net [[$block findBTerm core_clk] getNet]
set wire [$net getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append $wire
}
set die [$block getDieArea]
set y [expr {[$die yCenter] / 64 * 64}]
set x [expr {[$die xCenter] / 64 * 64}]
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20 * $dbu}] $y
$encoder end

write_db $::env(DAMAGED_DB)
