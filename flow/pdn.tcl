source [file join [file dirname [info script]] session.tcl]
open_stage floorplan

# SUPPLY NETS
foreach name {VDD VSS} {
  set net [[ord::get_db_block] findNet $name]
  $net setSpecial
}
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# met5 straps cross the whole die and are the block's supply pins; signals keep to met1 to met4.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width [dict get $met4_strap width] \
  -pitch [dict get $met4_strap pitch] -offset [dict get $met4_strap offset]
add_pdn_stripe -grid core -layer met5 -width [dict get $met5_strap width] \
  -pitch [dict get $met5_strap pitch] -offset [dict get $met5_strap offset] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM RINGS
# The macros' met4 ring sides take vias from the met5 straps above them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
save_stage pdn
