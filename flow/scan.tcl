source [file join [file dirname [info script]] session.tcl]
open_stage placed $place_corners

# The flow times shift paths with the functional ones, so scan_en is left free here. Sign-off
# holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_y0 [microns [$core yMin]]

# CLOCK DOMAINS
# Each flop's clock is followed back through clock gates and buffers to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set flops [dict create core_clk {} axi_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || ![is_register $inst]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} { error "scan flop [$inst getName] is clocked from '$clock'" }
  dict lappend flops $clock $inst
}

# CHAIN ORDER
set scan_chains {core_clk 14 axi_clk 2}
set synchroniser_first_stages {u_core_rst.sync_q*0* u_axi_rst.sync_q*0*}

# Flops are taken along a serpentine of bands ten rows high, bottom to top, and each clock's
# serpentine is cut into chains of equal length, so neighbours in a chain are neighbours on the die.
set band_height 27.2
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int(([microns $y] - $::core_y0) / $::band_height)}]
    lappend keyed [list $inst [expr {$band * 100000000 + ($band % 2 ? -$x : $x)}]]
  }
  return [lmap item [lsort -integer -index 1 $keyed] {lindex $item 0}]
}

set chain_clocks {}
foreach {clock count} $scan_chains { lappend chain_clocks {*}[lrepeat $count $clock] }
set chains {}
foreach {clock count} $scan_chains {
  set ordered [serpentine [dict get $flops $clock]]
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set chain [lrange $ordered $first $last]
    # No chain may end on a synchroniser's first stage, whose output would then reach a port.
    foreach pattern $synchroniser_first_stages {
      if {[string match $pattern [[lindex $chain end] getName]]} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
      }
    }
    lappend chains $chain
  }
}

# STITCHING
proc output_net {inst} {
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $::block "[$inst getName]_scan_q"]
  }
  return [$output getNet]
}

set table [open $build/scan_chains.tsv w]
puts $table "chain\tposition\tinstance\tclock"
set unused_cells {}
set port_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set index 0
foreach chain $chains clock $chain_clocks {
  set previous [[$block findBTerm scan_in\[$index\]] getNet]
  set position 0
  foreach flop $chain {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $flop]
    puts $table "$index\t$position\t[$flop getName]\t$clock"
    incr position
  }

  # scan_out is tied low in the RTL. The port leaves its tie and gets a buffer of its own.
  set port [$block findBTerm scan_out\[$index\]]
  set old_net [$port getNet]
  $port disconnect
  foreach iterm [$old_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      lappend unused_cells $inst
    }
  }
  set port_net [odb::dbNet_create $block scan_out_$index]
  $port connect $port_net
  set buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  $buffer setLocation {*}[[lindex $chain end] getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "chain %2d on %-8s %5d flops" $index $clock [llength $chain]]
  incr index
}
close $table

# Cells are destroyed in name order, because the buffers created next take over their ids. In
# handle order, which is by memory address, those ids moved with the length of the checkout's path.
foreach cell [by_name $unused_cells] { odb::dbInst_destroy $cell }
foreach net [$block getNets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}

# PORT BUFFERS AND ENABLE TREE
# scan_en was kept whole through placement; it now gets its port buffer and a tree from repair.
[$block findNet scan_en] setDoNotTouch 0
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets scan_en] -buffer_name scan_en_buffer
for {set index 0} {$index < 16} {incr index} {
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets scan_in\[$index\]] -buffer_name scan_in_buffer_$index
}
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
check_placement
global_connect
save_stage scan
write_verilog $build/scan.v
