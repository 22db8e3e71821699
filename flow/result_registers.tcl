set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^result_(valid|hit|tag|slot)(\\\[\d+\\\])?_reg$} [$inst getName] -> field]} {
    continue
  }
  set port [string map {\\ {}} [string range [$inst getName] 0 end-4]]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port for [$inst getName]"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [expr {[$box xMin] - 8 * $dbu}] [$box yMin]
  $inst setPlacementStatus PLACED
  incr moved
}
if {$moved != 31} {
  error "moved $moved result registers, not 31"
}
