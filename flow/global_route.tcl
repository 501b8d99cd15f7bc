source [file join [file dirname [info script]] session.tcl]
set clock_tree_built 1
open_stage cts [list $slow_corner $fast_corner]
# Shift paths are repaired with the functional ones, so scan_en is left free.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set block [ord::get_db_block]
file mkdir $build/reports

# GLOBAL ROUTING
# The tree's non-default rules come off first: with them, the router spent its congestion rounds
# taking them off a few nets at a time. met1 and met2 lose capacity to pin access and rails.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

# Overflow is reported and left to the detailed router rather than stopping the stage, so that
# every later stage runs and its misses are counted.
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $build/reports/congestion.rpt -verbose
save_stage global_route
