read_db $::env(BUILD_DIR)/5_place.odb
set block [ord::get_db_block]

# Turn the first rule macro to face away from its partner.
foreach inst [$block getInsts] {
  if {[string match -nocase *rule* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}

# Move one broadcast pin from the north edge to the south edge.
set bpin [lindex [[$block findBTerm {broadcast_data[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x0 0 $x1 $height

write_db $::env(BUILD_DIR)/damaged.odb
