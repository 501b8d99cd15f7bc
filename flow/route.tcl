source [file join [file dirname [info script]] session.tcl]
set clock_tree_built 1
open_stage global_route_repair [list $slow_corner $fast_corner]
# Shift paths are repaired with the functional ones, so scan_en is left free.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set block [ord::get_db_block]
file mkdir $build/reports

# DETAILED ROUTING
# The router runs all its rounds, at the session's pinned thread count.
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
save_stage routed

# ANTENNAS
# Nets still over a ratio get diodes, and the router mends their wiring; each such round costs a
# pass of the router over the whole block.
for {set round 0} {$round < 3} {incr round} {
  set violations [check_antennas -report_file $build/reports/antenna_$round.rpt]
  if {!$violations} break
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
  check_placement
  detailed_route -output_drc $build/reports/route_drc_$round.rpt -verbose 1
}
check_antennas

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
global_connect
save_stage route
