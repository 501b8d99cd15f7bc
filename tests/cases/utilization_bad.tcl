# Faults that scripts/utilization.tcl must each report.
set block [ord::get_db_block]

# A core cut to 90% of its width and height
set core [$block getCoreArea]
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] \
  [expr {[$core xMin] + 9 * $width / 10}] [expr {[$core yMin] + 9 * $height / 10}]]

# A placed isolation tap, which is no master class that the check counts
set tap [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__lpflow_lsbuf_lh_hl_isowell_tap_1] bad_class_tap]
$tap setLocation [$core xMin] [$core yMin]
$tap setPlacementStatus PLACED
