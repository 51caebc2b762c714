# MIRRORED SRAM TURNED UPRIGHT
set turned [sram u_copy_d2_a]
set box [$turned getBBox]
$turned setPlacementStatus PLACED
place_macro -macro_name [$turned getName] -location [list [microns [$box xMin]] [microns [$box yMin]]] -orientation R0 -exact
$turned setPlacementStatus FIRM

# WEST PIN ON THE NORTH EDGE
place_pin -pin_name cand_valid -layer Metal4 -location [list 100.32 [microns [[[block] getDieArea] yMax]]] -force_to_die_boundary
