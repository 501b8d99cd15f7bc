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

# REGIONS
# Eight columns and four rows: the south band with the lower macro row, the two halves of band B,
# and the upper macro row with the north band. Each region has one tap of the planned tree.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set lower_bottom 1e9
set lower_top 0
set upper_bottom 1e9
set upper_top 0
dict for {wrapper sram} $srams {
  set box [$sram getBBox]
  if {$wrapper in $lower_row} {
    set lower_bottom [expr {min($lower_bottom, [microns [$box yMin]])}]
    set lower_top [expr {max($lower_top, [microns [$box yMax]])}]
  } else {
    set upper_bottom [expr {min($upper_bottom, [microns [$box yMin]])}]
    set upper_top [expr {max($upper_top, [microns [$box yMax]])}]
  }
}
set band_middle [expr {($lower_top + $upper_bottom) / 2}]
set column_width [expr {($core_right - $core_left) / $clock_columns}]
set row_limits [list $lower_top $band_middle $upper_bottom]
set row_centres [list [expr {($core_bottom + $lower_bottom) / 2}] [expr {($lower_top + $band_middle) / 2}] \
  [expr {($band_middle + $upper_bottom) / 2}] [expr {($upper_top + $core_top) / 2}]]

proc region_of {inst} {
  lassign [$inst getLocation] x y
  set x [microns $x]
  set y [microns $y]
  set column [expr {min($::clock_columns - 1, max(0, int(($x - $::core_left) / $::column_width)))}]
  set row 0
  foreach limit $::row_limits { if {$y >= $limit} { incr row } }
  return [list $column $row]
}

# Clones take a quarter of a region each, so that each drives a tree of two levels.
proc clone_region_of {inst} {
  lassign [region_of $inst] column row
  lassign [$inst getLocation] x y
  set x [microns $x]
  set y [microns $y]
  set bottoms [concat $::core_bottom $::row_limits]
  set tops [concat $::row_limits $::core_top]
  set across [expr {int(2 * ($x - $::core_left - $column * $::column_width) / $::column_width) > 0}]
  set up [expr {2 * ($y - [lindex $bottoms $row]) > [lindex $tops $row] - [lindex $bottoms $row]}]
  return [list $column $row $across $up]
}

# Sinks by quarter region. Quarters with too few sinks for a tree of their own join the nearest
# large quarter.
proc quarter_groups {sinks} {
  set groups [dict create]
  foreach iterm $sinks { dict lappend groups [clone_region_of [$iterm getInst]] $iterm }
  set large [lsort [lmap {region members} $groups { expr {[llength $members] >= $::clone_min_group ? $region : [continue]} }]]
  if {![llength $large]} { return [dict create [lindex [lsort [dict keys $groups]] 0] $sinks] }
  foreach region [lsort [dict keys $groups]] {
    if {$region in $large} continue
    lassign [centre_of [dict get $groups $region]] x y
    set nearest [lindex [lsort -real -index 0 [lmap other $large {
      lassign [centre_of [dict get $groups $other]] other_x other_y
      list [expr {hypot($x - $other_x, $y - $other_y)}] $other
    }]] 0 1]
    dict lappend groups $nearest {*}[dict get $groups $region]
    dict unset groups $region
  }
  return $groups
}

# CLOCK GATE CLONES
# A gate with many registers is cloned in each region that holds enough of them, so that gating
# happens below the regional taps. Every clone shares the gate's enable and test enable. Groups
# too small for a clone of their own join the nearest clone.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend sinks $iterm } }
  return $sinks
}

proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + double($inst_x) / [llength $iterms]}]
    set y [expr {$y + double($inst_y) / [llength $iterms]}]
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates [by_name [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq [$gate_master getName] ? $inst : [continue]} }]]
set clones 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks [clock_sinks $output]
  if {[llength $sinks] < $clone_min_sinks} continue
  set groups [quarter_groups $sinks]
  set large [dict keys $groups]
  # The largest group keeps the gate itself.
  set order [lsort -integer -decreasing -index 1 [lmap region $large { list $region [llength [dict get $groups $region]] }]]
  set first 1
  foreach item $order {
    set region [lindex $item 0]
    set members [dict get $groups $region]
    lassign [centre_of $members] x y
    if {$first} {
      $gate setLocation $x $y
      set first 0
      continue
    }
    set name "[$gate getName]_clone_[join $region {}]"
    set clone [odb::dbInst_create $block $gate_master $name]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    foreach pin {CLK GATE SCE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    incr clones
  }
  puts [format "gate %s: %d sinks in %d regions, %d clones" [$gate getName] [llength $sinks] [dict size $groups] [expr {[dict size $groups] - 1}]]
}
puts "clock gate clones: $clones"

# A clone's enable and test enable now run to every region of the gate.
estimate_parasitics -placement
repair_design_all_nets

# PLANNED TREE
# An inverter beside the pin drives the trunk up the middle channel of the lower macro row to the
# centre of band B. The spine runs along the band to the west and east channels, where the feeds
# of the four rows part, and a rib runs along its row to each region. Six inverters stand between
# the pin and every tap: at ss a clkinv_16 stage costs about a third of a clkbuf_16 stage of the
# same load. Where a node drives several branches, each branch has an inverter of its own, which
# keeps the stages' loads and output slews low.
proc tree_stage {cell name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]] connect $net
  return $net
}

set clock_net [[$block findBTerm core_clk] getNet]
set root_sinks [clock_sinks $clock_net]
foreach iterm $root_sinks { $iterm disconnect }
set pin_box [[$block findBTerm core_clk] getBBox]
set middle [expr {($core_left + $core_right) / 2}]
set lower_middle [expr {($lower_bottom + $lower_top) / 2}]
set upper_middle [expr {($upper_bottom + $upper_top) / 2}]
set root_net [tree_stage $tree_inverter core_clk_root [microns [$pin_box xMin]] [expr {[microns [$pin_box yMax]] + 15.0}] $clock_net]

# Spine and row feeds
set feeds [dict create]
foreach side {west east} half_column {2 6} {
  set x [expr {$core_left + $half_column * $column_width}]
  set spine [tree_stage $tree_inverter clock_centre_$side $middle $band_middle $root_net]
  set to_south [tree_stage $tree_inverter clock_${side}_to_south $x $band_middle $spine]
  set to_band [tree_stage $tree_inverter clock_${side}_to_band $x $band_middle $spine]
  set to_north [tree_stage $tree_inverter clock_${side}_to_north $x $band_middle $spine]
  set south [tree_stage $tree_inverter clock_${side}_south $x $lower_middle $to_south]
  set band [tree_stage $tree_inverter clock_${side}_band $x $band_middle $to_band]
  set north [tree_stage $tree_inverter clock_${side}_north $x $upper_middle $to_north]
  foreach row {0 1 2 3} feed [list $south $band $band $north] {
    for {set column [expr {$half_column - 2}]} {$column < $half_column + 2} {incr column} {
      dict set feeds [list $column $row] [list $feed $x]
    }
  }
}

# REGIONAL TAPS
# Each region's rib starts at its row's feed in the channel. The region's tap inverter drives its
# clock gates directly, and each quarter's free registers have an inverter of their own on the rib,
# whose tree the builder makes. Gated and free registers so have one cell each between the rib and
# their own trees.
set region_sinks [dict create]
foreach iterm $root_sinks { dict lappend region_sinks [region_of [$iterm getInst]] $iterm }
set free_nets {}
foreach region [lsort [dict keys $region_sinks]] {
  lassign $region column row
  lassign [dict get $feeds $region] feed feed_x
  set rib [tree_stage $tree_inverter clock_rib_${column}_$row $feed_x [lindex $row_centres $row] $feed]
  set gates_here {}
  set free {}
  foreach iterm [dict get $region_sinks $region] {
    if {[[$iterm getInst] findITerm GCLK] ne "NULL"} { lappend gates_here $iterm } else { lappend free $iterm }
  }
  if {[llength $gates_here]} {
    set tap [tree_stage $tree_inverter clock_tap_${column}_$row [expr {$core_left + ($column + 0.5) * $column_width}] \
      [lindex $row_centres $row] $rib]
    foreach iterm $gates_here { $iterm connect $tap }
  }
  if {[llength $free]} {
    dict for {quarter members} [quarter_groups $free] {
      lassign [centre_of $members] free_x free_y
      set free_net [tree_stage $tree_inverter clock_free_[join $quarter {}] [microns $free_x] [microns $free_y] $rib]
      foreach iterm $members { $iterm connect $free_net }
      lappend free_nets [$free_net getName]
    }
  }
  puts [format "region %d %d: %2d gates, %4d free registers" $column $row [llength $gates_here] [llength $free]]
}

# LOCAL TREES
# The builder makes a tree below each tap and each gate. Nets it is not given keep their wires.
set local_nets $free_nets
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [$gate_master getName]} { lappend local_nets [[[$inst findITerm GCLK] getNet] getName] }
}
lappend local_nets [[[$block findBTerm axi_clk] getNet] getName]
# Cluster buffers of clkbuf_8 and no dummy loads: on probe 9's estimate with closure 9's workload
# activity, the clock network drew 21.4 mW against 25.6 with the builder's clkbuf_16 and its 995
# dummy loads. Its tree buffers stay clkbuf_16, since with clkbuf_8 there 2,716 register clock
# pins went over 0.18 ns of slew at ss.
clock_tree_synthesis -clk_nets [lsort $local_nets] -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 -repair_clock_nets \
  -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_8 -dont_use_dummy_load

# The builder puts a root buffer at the driver of each net it is given. Below a free registers'
# inverter it only adds a stage, so it is taken out again.
set roots_removed 0
foreach name $free_nets {
  set root_buffer [$block findInst clkbuf_0_$name]
  if {$root_buffer eq "NULL"} continue
  set input [[$root_buffer findITerm A] getNet]
  set output [[$root_buffer findITerm X] getNet]
  set loads [clock_sinks $output]
  odb::dbInst_destroy $root_buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  incr roots_removed
}
puts "root buffers taken out below free registers' inverters: $roots_removed"

# The builder moves a gate to the centre of its tree, and a few gates of the outer rows came to
# stand across a macro from their tap (probe 7: nine, up to 530 um away behind a macro row). Each
# gate joins the tap of the region where it stands once legalized, since a centre inside a macro
# moves up to 200 um.
detailed_placement
set gates_moved 0
foreach inst [by_name [$block getInsts]] {
  if {[[$inst getMaster] getName] ne [$gate_master getName]} continue
  set clock_pin [$inst findITerm CLK]
  set driver ""
  foreach iterm [[$clock_pin getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  if {$driver eq "" || ![string match clock_tap_* [$driver getName]]} continue
  set region [region_of $inst]
  if {[$driver getName] eq "clock_tap_[join $region _]"} continue
  set tap [$block findNet clock_tap_[join $region _]_net]
  if {$tap eq "NULL"} {
    lassign $region column row
    lassign [dict get $feeds $region] feed feed_x
    set rib [$block findNet clock_rib_${column}_${row}_net]
    if {$rib eq "NULL"} { set rib [tree_stage $tree_inverter clock_rib_${column}_$row $feed_x [lindex $row_centres $row] $feed] }
    set tap [tree_stage $tree_inverter clock_tap_${column}_$row [expr {$core_left + ($column + 0.5) * $column_width}] \
      [lindex $row_centres $row] $rib]
  }
  $clock_pin disconnect
  $clock_pin connect $tap
  incr gates_moved
}
foreach prefix {clock_tap_ clock_rib_} {
  foreach inst [by_name [$block getInsts]] {
    if {![string match ${prefix}* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {[llength [clock_sinks $net]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
puts "gates joined the tap where the builder put them: $gates_moved"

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

# BRANCH BALANCE
# Each gate and each free registers' inverter roots a branch of its own tree. Buffers ahead of a
# branch's root bring its registers to the mean arrival of all core_clk registers, since the
# builder's trees below the roots differ in depth: on the first planned tree the free registers
# came 0.6 ns before the gated ones. Ahead of a gate a buffer drives the gate and the macro taps of
# its registers, as in closure 9: behind it, a macro's path and its capture registers' path would
# part above the buffers, and the derates on both sides of that part cost read-capture margin at
# ff. Each round puts the remaining lag into buffers and times the tree again, since a buffer that
# drives one root is faster than one that drives the root's branch.
proc branch_above {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return "" }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { error "clock net [$net getName] has no driver" }
    if {[$driver findITerm GCLK] ne "NULL" || [string match clock_free_* [$driver getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  error "no clock root above [$net getName]"
}

proc root_input {inst} { return [expr {[$inst findITerm GCLK] ne "NULL" ? "CLK" : "A"}] }

set branches [dict create]
set all_pins {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "core_clk"} continue
  set branch [branch_above [[$inst findITerm CLK] getNet]]
  if {$branch eq ""} { error "register [$inst getName] hangs on no branch of the planned tree" }
  dict lappend branches [$branch getName] $pin
  lappend all_pins $pin
}
set target [late_latency $all_pins]
# The branch roots above each root, nearest first
set outer_gates [dict create]
foreach name [dict keys $branches] {
  set outer {}
  set inst [$block findInst $name]
  set above [branch_above [[$inst findITerm [root_input $inst]] getNet]]
  while {$above ne ""} {
    lappend outer [$above getName]
    set above [branch_above [[$above findITerm [root_input $above]] getNet]]
  }
  dict set outer_gates $name $outer
}
set branch_buffers 0
set stages [dict create]
set first_lags [dict create]
for {set round 0} {$round < 6} {incr round} {
  set lags [dict create]
  foreach name [lsort [dict keys $branches]] { dict set lags $name [expr {$target - [late_latency [dict get $branches $name]]}] }
  if {!$round} { set first_lags $lags }
  set inserted 0
  set touched {}
  # Outer roots first. A gate behind another gets its own buffers only once the outer gate's are in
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
    set root [$block findInst $name]
    set input [root_input $root]
    set loads [list "$name/$input"]
    if {[dict exists $gate_taps $name]} { lappend loads {*}[dict get $gate_taps $name] }
    # A root alone is a light load, and a clkbuf_4 gives about 0.25 ns there at a quarter of a
    # clkbuf_16's internal power; macro taps take the clkbuf_16.
    lassign [expr {[llength $loads] > 1 ? {sky130_fd_sc_hd__clkbuf_16 0.2} : {sky130_fd_sc_hd__clkbuf_4 0.25}}] cell step
    for {set count 0} {$count < max(1, round($lag / $step))} {incr count} {
      set stage [expr {[dict exists $stages $name] ? [dict get $stages $name] : 0}]
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins "$name/$input"]] \
        -load_pins [get_pins $loads] \
        -location [list [microns [lindex [$root getLocation] 0]] [microns [lindex [$root getLocation] 1]]] \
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
  puts [format "branch %-12s %5d registers, behind %d gates, %2d buffers, lag %.3f ns at ss before, %.3f after" $name \
    [llength [dict get $branches $name]] [llength [dict get $outer_gates $name]] [expr {[dict exists $stages $name] ? [dict get $stages $name] : 0}] \
    [dict get $first_lags $name] [expr {$target - [late_latency [dict get $branches $name]]}]]
}
puts [format "branches: %d buffers ahead of their roots in %d rounds toward %.3f ns at ss" $branch_buffers $round $target]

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
