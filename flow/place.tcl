source [file join [file dirname [info script]] session.tcl]
open_stage place_global $place_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set block [ord::get_db_block]

# RELEASE ANCHORS
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

# TIE CELLS
# Synthesis maps every constant to one tie cell, so one net reached 289 pins across the die
# (3.4 pF, 19 ns of slew). Each load gets a tie cell of its own beside it before repair.
repair_tie_fanout -separation 5 $tie_cell/LO
repair_tie_fanout -separation 5 $tie_cell/HI

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, so test_mode gets its buffer by hand. scan_en
# stays untouched until the chains are stitched, when its buffer tree is built.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets test_mode] -buffer_name test_mode_buffer

# SCAN ENABLE PARKED
# Every resize of a scan flop makes the estimator rebuild the Steiner tree of scan_en over its
# 11,500 pins, which slowed repair from a few minutes to over an hour. The enables are parked on
# an undriven net during repair and return to scan_en before legalization.
set scan_enable [$block findNet scan_en]
$scan_enable setDoNotTouch 0
set parked_net [odb::dbNet_create $block scan_en_parked]
set parked {}
foreach iterm [$scan_enable getITerms] {
  lappend parked [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  $iterm disconnect
  $iterm connect $parked_net
}

# REPAIR
# Nets longer than 800 um get buffers now: in sign-off 1 such wires gave most of the antenna
# misses and the slews over 1 ns. The margins leave room for the routed detours. test_mode's net,
# first buffered here, is repaired with the rest.
repair_design_all_nets -max_wire_length 800 -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1
foreach {inst_name pin_name} $parked {
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  $iterm disconnect
  $iterm connect $scan_enable
}
if {[llength [$parked_net getITerms]]} { error "scan enables left on the parked net" }
odb::dbNet_destroy $parked_net
$scan_enable setDoNotTouch 1
save_stage place_repair

# DETAILED PLACEMENT
detailed_placement
check_placement
global_connect
save_stage placed
write_def $build/placed.def

# REPORTS
# Worst paths by class at the slow corner, with OCV derates and setup uncertainty as the SDC sets them.
# SRAM figures rest on its typical-only view and are estimates.
file mkdir $build/reports
estimate_parasitics -placement
set report $build/reports/place_timing.txt
file delete $report

proc data_pins_of {prefixes} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    foreach prefix $prefixes {
      if {[string match $prefix* [get_full_name $pin]]} { lappend pins $pin; break }
    }
  }
  return $pins
}

proc report_class {title args} {
  sta::redirect_file_append_begin $::report
  puts "\n#### $title"
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3 {*}$args
  sta::redirect_file_end
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 1 -format end -digits 3 {*}$args
  set ends [sta::redirect_string_end]
  set slack [lindex [regexp -all -inline -line {^\S+.*\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $ends] 1]
  puts [format "%-16s %s" $title [expr {$slack eq "" ? "no path" : $slack}]]
}

set srams [get_cells -filter "ref_name == $sram_master" *]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
puts "worst setup slack by class (ns):"
report_class in_to_reg -from [all_inputs] -to [all_registers -data_pins]
report_class reg_to_out -to [all_outputs]
report_class sram_read -through $sram_outputs
report_class sram_inputs -to $sram_inputs
report_class engine -to [data_pins_of u_engine.]
report_class lanes -to [data_pins_of {u_lane0. u_lane1. u_lane2. u_lane3.}]
report_class control -to [data_pins_of {u_regs. u_axi. u_memport u_core_rst. u_axi_rst.}]

sta::redirect_file_append_begin $report
puts "\n#### summary"
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
sta::redirect_file_end
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

# STATIC IR DROP ESTIMATE
# Vectorless, at the slow corner, fed over every met5 strap; the SRAMs count with their Liberty
# power only, which is below the 6 mW that sign-off adds up to.
set_power_activity -input -activity 0.2
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner $slow_corner
}
