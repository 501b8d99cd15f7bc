# pix_data[0] one met3 track north of its place
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm {pix_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set pitch [$layer getPitch]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 [expr {$y0 + $pitch}] $x1 [expr {$y1 + $pitch}]
