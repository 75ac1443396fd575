# Expect: FAIL pins: 1 pins on the wrong side
# Bad layout for the floorplan check: link_req_valid moved from the east edge
# to the same height on the west edge.
set bterm [[ord::get_db_block] findBTerm link_req_valid]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set y_min [$box yMin]
set y_max [$box yMax]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer 0 $y_min $width $y_max
$pin setPlacementStatus PLACED
