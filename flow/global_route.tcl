source [file join [file dirname [info script]] session.tcl]
set clock_tree_built 1
open_stage cts [list $slow_corner $fast_corner]
# Shift paths are repaired with the functional ones, so scan_en is left free.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set block [ord::get_db_block]
file mkdir $build/reports

# NON-DEFAULT RULES
# The tree's rules come off first: with them on all of its nets, the router spent its congestion
# rounds taking them off a few nets at a time.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# REPAIR ON PLACEMENT ESTIMATES
# Slews, loads and long wires are repaired on the fitted layer RC before routing. Within the
# router's incremental mode every driver that repair resizes is routed again with a pass over
# the whole grid, and a full repair_design there ran for over 45 minutes without ending its
# first pass.
estimate_parasitics -placement
repair_design_all_nets -max_wire_length 800 -slew_margin 10 -cap_margin 10
detailed_placement
check_placement

# ROUTING OVER THE MACROS
# The SRAM's abstract blocks met1 and met2 over the whole macro but leaves gaps in met3 and met4
# over its arrays, and its pins sit at the faces. met3 and met4 are blocked over the macro inside
# a 1.2 um rim, so that no wire relies on the abstract's gaps and every pin is reached from
# outside. The rim keeps the blockage out of the global-routing cells beyond the faces; probes of
# this stage on clock tree 4 ended with no overflow both with and without it.
set tech [ord::get_db_tech]
set rim [dbu 1.2]
foreach inst [dict values [find_srams]] {
  set box [$inst getBBox]
  foreach layer {met3 met4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {[$box xMin] + $rim}] \
      [expr {[$box yMin] + $rim}] [expr {[$box xMax] - $rim}] [expr {[$box yMax] - $rim}]
  }
}

# LAYER ADJUSTMENTS
# The router already sees the rails, the met4 straps with their via stacks and the macros. What it
# doesn't see is pin access: the cells' pins are on li1 and land on met1 through mcon, then climb
# through via1 onto met2. At the densest bins of routing 1 (0.2 pins per um2, about 0.55 pins per
# um of row) the landings took about a tenth of met1's six free tracks a row and as much of met2,
# and three quarters of that run's markers were met1 shorts and spacing. met1 keeps 0.4 and met2
# 0.3 of their tracks back for access and the detailed router's jogs; met3 and met4 keep 0.1 for
# the via landings from below.
set_global_routing_layer_adjustment met1 0.4
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# GLOBAL ROUTING
# Overflow is reported rather than stopping the stage, so that every later stage runs and its
# misses are counted; detailed routing starts only from a run without overflow. The congestion
# rounds of the plain router sent critical nets of band B round the macro rows (a 450 um net of
# u_regs on 9 mm of guides, -15.7 ns); routed resistance-aware, the same clock tree ended without
# overflow, with 5% less wire and -1.27 ns (runs/closure_2.rst).
# Nets of failing paths, up to 5% of all nets, take precedence in the congestion rounds, so that
# detours fall to nets with slack.
global_route -resistance_aware -critical_nets_percentage 5 -congestion_iterations 30 -allow_congestion -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "before repair at global routing:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPAIR ON GLOBAL ROUTES
# Setup is repaired at ss and hold at ff, with ss watched, in one session with both corners. The
# trees keep the alignment of the tree stage. Repair runs outside the router's incremental mode:
# inside it, repair_timing stopped three times on the router's edge accounting (GRT-0228,
# GRT-0229). The changed nets are routed again by the next stage, which routes the whole netlist
# from scratch and repairs its antennas.
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement
global_connect
save_stage global_route

# REPORTS
set report $build/reports/global_route_timing.txt
sta::redirect_file_begin $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
puts "after repair at global routing:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
