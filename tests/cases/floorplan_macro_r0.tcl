# Expect: FAIL macros: orientations R0 R180
# Bad layout for the floorplan check: one macro turned back to R0, so that its
# pins face west, away from its channel.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}
