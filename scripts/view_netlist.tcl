source [file join [file dirname [info script]] .. flow session.tcl]
set_thread_count 4

read_views [list $slow_corner]
read_db $::env(VIEW_DB)

# Masters with supply pins alone (fill, decap, taps) are left out of the logical netlist.
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach pin [$master getMTerms] { if {[$pin getSigType] ni {POWER GROUND}} { incr signal_pins } }
    if {$signal_pins == 0} { lappend physical_masters [$master getName] }
  }
}
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical_masters} { incr left_out }
}
puts "physical cells left out of the logical netlist: $left_out"

write_verilog -remove_cells $physical_masters $::env(VIEW_OUT).tmp
file rename -force $::env(VIEW_OUT).tmp $::env(VIEW_OUT)

set powered [file rootname $::env(VIEW_OUT)].pg.v
write_verilog -include_pwr_gnd $powered.tmp
file rename -force $powered.tmp $powered
