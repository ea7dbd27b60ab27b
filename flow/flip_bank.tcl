# Deliberately wrong copy of a placed database for check-floorplan-bad: bank 0 flipped to MX, pins up
read_db $::env(FLOORPLAN_ODB)
set bank [[ord::get_db_block] findInst u_bank0.u_macro]
set x [[$bank getBBox] xMin]
set y [[$bank getBBox] yMin]
$bank setPlacementStatus PLACED
$bank setOrient MX
$bank setLocation $x $y
$bank setPlacementStatus FIRM
write_db $::env(BAD_ODB)
