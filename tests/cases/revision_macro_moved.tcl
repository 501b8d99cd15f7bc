# u_cov1's SRAM one manufacturing grid step east of its place
set block [ord::get_db_block]
set macro [$block findInst u_cov1.u_macro]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + [[$block getTech] getManufacturingGrid]}] $y
$macro setPlacementStatus FIRM
