# ============================================================================
# floorplan_bad.tcl : placed design with a turned macro and a lost pin
# ============================================================================

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# The map macro turned to R180, its pins away from its channel
set map [$block findInst u_map.u_sram.u_macro]
$map setPlacementStatus PLACED
$map setOrient R180
$map setPlacementStatus FIRM

# cache_data[0] moved from the north edge to the south edge
set pin [lindex [[$block findBTerm {cache_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
$pin setPlacementStatus PLACED
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 [[$block getDieArea] yMin] $x1 [expr {[[$block getDieArea] yMin] + $height}]

write_db $::env(CHECK_OUTPUT)
