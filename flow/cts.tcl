source [file join [file dirname [info script]] session.tcl]
open_stage scan [list $slow_corner $fast_corner]
# Shift paths are repaired with the functional ones, so scan_en is left free.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set block [ord::get_db_block]
set srams [find_srams]

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well before the registers.
# Their clock pins leave the net for the build and join the register tree after it.
proc capture_registers {sram port} {
  set registers {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set work [list [[$sram findITerm dout$port\[$bit\]] getNet]]
    while {[llength $work]} {
      set work [lassign $work net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
          lappend registers $inst
        } elseif {[regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
          lappend work [[$inst findITerm X] getNet]
        }
      }
    }
  }
  return [by_name $registers]
}

set clock_pins {}
dict for {wrapper sram} $srams {
  foreach port {0 1} {
    set pin [$sram findITerm clk$port]
    set registers [capture_registers $sram $port]
    if {[llength $registers] < 32} { error "$wrapper dout$port reaches [llength $registers] capture registers" }
    lappend clock_pins [list $sram $pin $registers]
    $pin disconnect
  }
}

# CLOCK GATES
# Synthesis maps the gates at the smallest size. Each drives the root of its branch's tree, which
# the builder puts at the centre of the branch's registers, often hundreds of microns away.
set upsized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
  incr upsized
}
puts "clock gates upsized: $upsized"

# TREES
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 -repair_clock_nets

# ROOT BUFFER
# The tree's first stages are spread over the die; a buffer beside the pin keeps that load off
# the port (in sign-off 1 the port drove 292 fF at 1.27 ns slew).
set clock_pin [[$block findBTerm core_clk] getBBox]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets core_clk] \
  -location [list [microns [$clock_pin xMin]] [expr {[microns [$clock_pin yMax]] + 15.0}]] -buffer_name core_clk_root

# The clock gate above a clock net, or nothing on the free tree
proc gate_above {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return "" }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { error "clock net [$net getName] has no driver" }
    if {[$driver findITerm GCLK] ne "NULL"} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  error "no clock root above [$net getName]"
}

# SRAM PINS ON THE TREE
# Each macro pin hangs on the clock input of its capture registers' gate (on the leaf net itself
# where the registers are ungated), through a strong buffer beside the registers, which drives the
# way to the macro. The gate's balance buffers (below) then drive that buffer too. Delay cells at the
# pin follow once the tree is timed.
set sram_pins {}
set gate_taps [dict create]
foreach item $clock_pins {
  lassign $item sram pin registers
  set count [dict create]
  foreach register $registers { dict incr count [[$register findITerm CLK] getNet] }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
  set gate [gate_above $leaf]
  set tap [expr {$gate eq "" ? $leaf : [[$gate findITerm CLK] getNet]}]
  foreach iterm [$leaf getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  lassign [$driver getLocation] driver_x driver_y
  set box [$pin getBBox]
  set pin_name [$sram getName]/[[$pin getMTerm] getName]
  set name [string map {. _ / _} $pin_name]
  $pin connect $tap
  set tap_buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [get_nets [$tap getName]] \
    -load_pins [get_pins $pin_name] -location [list [microns $driver_x] [microns $driver_y]] \
    -buffer_name ${name}_tap -net_name ${name}_tap]
  if {$gate ne ""} { dict lappend gate_taps [$gate getName] "[get_full_name $tap_buffer]/A" }
  lappend sram_pins [list $pin_name $name [list [microns [$box xMin]] [microns [$box yMin]]] $registers]
}

# CONSTRAINTS ON THE BUILT TREE
# The SDC is read again so that port budgets count from the propagated arrival at the registers.
set clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Late arrival of the rising edge at ss, over a set of clock pins
proc late_latency {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} { error "no clock arrival at [get_full_name $pin]" }
    set sum [expr {$sum + $late}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc latest_capture {registers} {
  set latest -1e9
  foreach register $registers {
    set latest [expr {max($latest, [late_latency [get_pins -quiet "[$register getName]/CLK"]])}]
  }
  return $latest
}

# GATED BRANCHES
# The builder balances the branches behind clock gates against the free tree only coarsely: the
# engine's branch, half of all flops, came out 1.3 ns early. Buffers ahead of each core_clk gate
# bring its registers to the mean arrival of the free registers, about 0.2 ns a buffer at ss. They
# stand ahead of the gate, driving the gate and the macro taps of its registers, rather than behind
# it: on closure 8 they stood behind the gate, so a macro's path and its capture registers' path
# parted above up to six of them, and the derates on both sides of that part cost u_cov1 dout1 its
# read-capture margin at ff. Each round puts the remaining lag into buffers and times the tree
# again, since a buffer that drives one gate is faster than one that drives the gate's branch.
set branches [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "core_clk"} continue
  set gate [gate_above [[$inst findITerm CLK] getNet]]
  dict lappend branches [expr {$gate eq "" ? "free" : [$gate getName]}] $pin
}
set target [late_latency [dict get $branches free]]
# The gates above each gate, nearest first
set outer_gates [dict create]
foreach name [dict keys $branches] {
  if {$name eq "free"} continue
  set outer {}
  set gate [gate_above [[[$block findInst $name] findITerm CLK] getNet]]
  while {$gate ne ""} {
    lappend outer [$gate getName]
    set gate [gate_above [[$gate findITerm CLK] getNet]]
  }
  dict set outer_gates $name $outer
}
set branch_buffers 0
set stages [dict create]
set first_lags [dict create]
for {set round 0} {$round < 6} {incr round} {
  set lags [dict create]
  foreach name [lsort [dict keys $branches]] {
    if {$name ne "free"} { dict set lags $name [expr {$target - [late_latency [dict get $branches $name]]}] }
  }
  if {!$round} { set first_lags $lags }
  set inserted 0
  set touched {}
  # Outer gates first. A gate behind another gets its own buffers only once the outer gate's are in
  # and timed: on the first try of this step, two gates behind the engine's gate got 13 buffers
  # each on top of the outer gate's 13, and their 27 registers came out 2.8 ns late.
  set order [lsort -integer -index 0 [lmap name [dict keys $lags] { list [llength [dict get $outer_gates $name]] $name }]]
  foreach item $order {
    set name [lindex $item 1]
    set lag [dict get $lags $name]
    if {$lag <= 0.1} continue
    set outer_touched 0
    foreach outer [dict get $outer_gates $name] { if {$outer in $touched} { set outer_touched 1 } }
    if {$outer_touched} continue
    lappend touched $name
    set loads [list "$name/CLK"]
    if {[dict exists $gate_taps $name]} { lappend loads {*}[dict get $gate_taps $name] }
    set gate [$block findInst $name]
    for {set count 0} {$count < max(1, round($lag / 0.2))} {incr count} {
      set stage [expr {[dict exists $stages $name] ? [dict get $stages $name] : 0}]
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets -of_objects [get_pins "$name/CLK"]] \
        -load_pins [get_pins $loads] \
        -location [list [microns [lindex [$gate getLocation] 0]] [microns [lindex [$gate getLocation] 1]]] \
        -buffer_name [string map {. _} $name]_balance_$stage -net_name [string map {. _} $name]_balance_$stage
      dict set stages $name [expr {$stage + 1}]
      incr branch_buffers
      incr inserted
    }
  }
  if {!$inserted} break
  estimate_parasitics -placement
}
foreach name [lsort [dict keys $branches]] {
  if {$name eq "free"} continue
  puts [format "gate %-12s %5d registers, behind %d gates, %2d buffers, lag %.3f ns at ss before, %.3f after" $name \
    [llength [dict get $branches $name]] [llength [dict get $outer_gates $name]] [expr {[dict exists $stages $name] ? [dict get $stages $name] : 0}] \
    [dict get $first_lags $name] [expr {$target - [late_latency [dict get $branches $name]]}]]
}
puts [format "gated branches: %d buffers ahead of their gates in %d rounds toward %.3f ns at ss" $branch_buffers $round $target]

# CLOCK PIN SLEW
# The builder leaves a few sinks far from their leaf buffer, and the long leaf wire gave them up to
# 0.45 ns of slew at tt on clock tree 6, against 150 ps. Each register clock pin over 0.18 ns at
# ss, about 0.12 ns at tt, gets a buffer of its own beside it.
sta::worst_slack_cmd max
set slow_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] > 0.18} { lappend slow_pins [get_full_name $pin] }
}
set slew_buffers 0
foreach pin_name $slow_pins {
  set pin [get_pins $pin_name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [microns $x] [microns $y]] -buffer_name clock_slew_$slew_buffers -net_name clock_slew_$slew_buffers
  incr slew_buffers
}
estimate_parasitics -placement
puts "clock pins over 0.18 ns of slew at ss: $slew_buffers, each given a buffer"

# CAPTURE REGISTERS
# A macro pin must come after its latest capture register by the read-capture margin, and at most
# 0.5 ns after their mean, so the capture registers of a port may spread by little more than the
# difference (sram_clock_lead and capture_spread in the flow settings).
# Those over 0.15 ns ahead of their port's latest get a delay buffer ahead of their clock pins,
# one leaf net at a time, against floors set once. The buffer is a clkbuf_4: on closure 3's
# routed layout the clkbuf_2 of this step drove 6 to 11 registers each at 0.25 to 0.41 ns of
# slew at tt, all 47 of the clock pins over 150 ps. It stands at the centre of the registers it
# drives: at the first register's place, one in revision B of closure 5 drove a register 233 um
# away at 209 ps of slew at tt.
set floors [dict create]
foreach item $sram_pins {
  set registers [lindex $item 3]
  set floor [expr {[latest_capture $registers] - $capture_spread}]
  foreach register $registers {
    dict set floors $register [expr {[dict exists $floors $register] ? max($floor, [dict get $floors $register]) : $floor}]
  }
}
set capture_buffers 0
for {set round 0} {$round < 4} {incr round} {
  set early [dict create]
  dict for {register floor} $floors {
    if {[late_latency [get_pins "[$register getName]/CLK"]] < $floor} {
      dict lappend early [[$register findITerm CLK] getNet] $register
    }
  }
  if {![dict size $early]} break
  dict for {net registers} $early {
    set pins [lmap register $registers { get_full_name [get_pins "[$register getName]/CLK"] }]
    set x 0.0
    set y 0.0
    foreach register $registers {
      lassign [$register getLocation] register_x register_y
      set x [expr {$x + double($register_x) / [llength $registers]}]
      set y [expr {$y + double($register_y) / [llength $registers]}]
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net [get_nets [$net getName]] -load_pins [get_pins $pins] \
      -location [list [microns $x] [microns $y]] -buffer_name capture_delay_$capture_buffers \
      -net_name capture_delay_$capture_buffers
    incr capture_buffers
  }
  estimate_parasitics -placement
}
puts "capture registers: $capture_buffers delay buffers in $round rounds"

# SRAM PIN DELAY
# Delay is added until each macro pin's edge comes at least sram_clock_lead after its latest
# capture register's at ss, since read data is lost just after the macro's next rising edge.
set delays 0
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set short 0
  foreach item $sram_pins {
    lassign $item pin_name name location registers
    if {[late_latency [get_pins $pin_name]] >= [latest_capture $registers] + $sram_clock_lead} continue
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -net [get_nets -of_objects [get_pins $pin_name]] \
      -location $location -buffer_name ${name}_delay_$delays
    incr delays
    incr short
  }
  if {!$short} break
}
foreach item $sram_pins {
  lassign $item pin_name name location registers
  puts [format "%-24s %.3f ns at ss, capture registers up to %.3f" $pin_name [late_latency [get_pins $pin_name]] [latest_capture $registers]]
}
puts "SRAM pins: $delays delay cells"

# AXI CLOCK ALIGNMENT
# axi_clk is core_clk divided at the source, and paths between the two are timed as synchronous.
# Its tree is far shallower, so a chain of buffers at its root brings its mean arrival to core_clk's.
set axi_root [[$block findBTerm axi_clk] getNet]
set stages 0
set lag [expr {[mean_clock_arrival core_clk $slow_corner] - [mean_clock_arrival axi_clk $slow_corner]}]
while {$lag > 0.1} {
  # About 0.2 ns a buffer at ss; the last steps are taken one at a time.
  set step [expr {max(1, int($lag / 0.2) - 1)}]
  for {set count 0} {$count < $step} {incr count} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [$axi_root getName]] -buffer_name axi_clk_align_$stages
    incr stages
  }
  estimate_parasitics -placement
  set lag [expr {[mean_clock_arrival core_clk $slow_corner] - [mean_clock_arrival axi_clk $slow_corner]}]
  if {$stages > 40} { error "axi_clk does not align with core_clk" }
}
puts [format "axi_clk aligned by %d buffers: mean arrival at ss %.3f ns, core_clk %.3f ns" $stages \
  [mean_clock_arrival axi_clk $slow_corner] [mean_clock_arrival core_clk $slow_corner]]

detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_min_period
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
save_stage cts_tree

# TIMING REPAIR
# Setup at ss and hold at ff, in one session with both corners.
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement
global_connect
save_stage cts

# REPORTS
estimate_parasitics -placement
file mkdir $build/reports
set report $build/reports/cts_timing.txt
sta::redirect_file_begin $report
report_clock_skew -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
sta::redirect_file_end
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
