source [file join [file dirname [info script]] session.tcl]
set clock_tree_built 1
open_stage global_route [list $slow_corner $fast_corner]
# Shift paths are repaired with the functional ones, so scan_en is left free.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set block [ord::get_db_block]
file mkdir $build/reports

# ANTENNA MODELS
# The models set here hold in this database and every later one. The kit's LEF gives the diode's pin
# a gate area as large as its diffusion, which the antenna checker adds to the gates of the net as
# if the diode were a gate. The diode has no gate, so its pin's model is emptied, and a diode counts
# by its diffusion alone.
set diode_pin [[[ord::get_db] findMaster sky130_fd_sc_hd__diode_2] findMTerm DIODE]
$diode_pin createDefaultAntennaModel

# Each SRAM input takes the gate area that scripts/sram_antenna.py measured in the macro's layout,
# less an allowance for the macro's own metal on the pin's layer, in place of the LEF copy's
# 0.06 um2, which is about a tenth of the real gate.
set sram_db_master [[ord::get_db] findMaster $sram_master]
set channel [open $build/views/sram_antenna.tsv]
set rows [lrange [split [string trim [read $channel]] "\n"] 1 end]
close $channel
if {[llength $rows] != 59} { error "sram_antenna.tsv: [llength $rows] input pins, expected 59" }
foreach row $rows {
  lassign [split $row "\t"] pin layer side gate diffusion router_gate
  set mterm [$sram_db_master findMTerm $pin]
  if {$mterm eq "NULL" || [$mterm getIoType] ne "INPUT"} { error "sram_antenna.tsv: no input $pin on $sram_master" }
  $mterm createDefaultAntennaModel
  [$mterm getDefaultAntennaModel] addGateAreaEntry $router_gate
}

# GLOBAL ROUTING OF THE REPAIRED NETLIST
# The reroutes of the repair and the antenna rounds before this stage ended with overflow, and
# nets that detoured round it reached 3.6 ns of slew. The whole netlist, with its buffers and
# diodes, is routed again from scratch, resistance-aware, with the adjustments derived in the
# global routing stage.
set_global_routing_layer_adjustment met1 0.4
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -resistance_aware -critical_nets_percentage 5 -congestion_iterations 30 -allow_congestion -congestion_report_file $build/reports/congestion_rerouted.rpt -verbose
estimate_parasitics -global_routing
puts "before repair on the new routes:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# REPAIR
# Outside the router's incremental mode, as in the global routing stage. The repaired netlist is
# then routed once more from scratch, and the antennas are repaired on those routes. A jumper
# lifts the violating piece onto the layer above, beside the gate; met4 is the top signal layer,
# so its pieces, and those that a jumper doesn't mend, get diodes. The 30% margin covers the
# detailed router's departures from the global routes, so that later rounds, each a pass of the
# detailed router, are rarely needed.
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement
# In closure 4 this route, without precedence for failing nets, sent the wire of u_regs.fill_busy
# round the lower macro row (7.4 mm of guides for pins 0.52 mm apart, -4.06 ns on extraction).
global_route -resistance_aware -critical_nets_percentage 5 -congestion_iterations 30 -allow_congestion -congestion_report_file $build/reports/congestion_final.rpt
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
check_placement
global_connect
save_stage global_route_repair

# REPORTS
estimate_parasitics -global_routing
set report $build/reports/global_route_repair_timing.txt
sta::redirect_file_begin $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
puts "after repair on the new routes:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
