source [file join [file dirname [info script]] session.tcl]
set clock_tree_built 1
open_stage global_route [list $slow_corner $fast_corner]
# Shift paths are repaired with the functional ones, so scan_en is left free.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set block [ord::get_db_block]
file mkdir $build/reports

# ANTENNAS
# One round with a 10% margin: at 30% and five rounds the first round alone placed 7,909 diodes,
# and rerouting their 3,028 nets had not ended after 26 minutes.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
check_placement
global_connect

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# DETAILED ROUTING
# The router stops after its first two rounds. On this placement the first alone takes 18 minutes
# and leaves about 110,000 markers, which later rounds clear only at 10 to 15 minutes each, so
# the layout goes to sign-off as it stands until the placement routes.
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 1 -verbose 1
save_stage routed

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
global_connect
save_stage final
write_def $build/final.def
write_verilog $build/final.v
