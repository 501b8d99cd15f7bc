# Floorplan faults that scripts/check_floorplan.tcl must each report.
set block [ord::get_db_block]

# An upper-row SRAM left in R0
set macro [$block findInst u_cov1.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM

# An SRAM pushed into the west end channel, 20 um from the core edge
set macro [$block findInst u_coef0.u_macro]
$macro setPlacementStatus PLACED
$macro setLocation [expr {[[$block getCoreArea] xMin] + 20000}] [[$macro getBBox] yMin]
$macro setPlacementStatus FIRM

# A pixel pin on the east edge
set pin [lindex [[$block findBTerm {pix_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set die_x1 [[$block getDieArea] xMax]
odb::dbBox_create $pin $layer [expr {$die_x1 - 1000}] 1000000 $die_x1 1000300

# A clock gate with its test pin tied low
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] bad_tie]
set low [odb::dbNet_create $block bad_tie_low]
[$tie findITerm LO] connect $low
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    [$inst findITerm SCE] connect $low
    break
  }
}

# A register with an asynchronous reset
odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dfrtp_1] bad_reset_flop
