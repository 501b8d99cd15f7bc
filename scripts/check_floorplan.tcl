source [file join [file dirname [info script]] .. flow session.tcl]

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
open_stage $stage $place_corners
set legal [expr {$stage ne "place_global"}]
if {[info exists ::env(CHECK_CHANGE)] && $::env(CHECK_CHANGE) ne ""} {
  puts "applying $::env(CHECK_CHANGE) to the $stage database"
  source $::env(CHECK_CHANGE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::dbu}] }

set failures 0
set lines {}
# A miss listed in signoff/pending as floorplan_ITEM stays open instead of failing the check.
set pending {}
if {[file exists $root/signoff/pending]} {
  set channel [open $root/signoff/pending]
  foreach row [split [read $channel] "\n"] {
    if {[regexp {^floorplan_(\S+)\s+(.+)$} $row -> key reason]} { dict set pending $key $reason }
  }
  close $channel
}
proc judge {item passed detail} {
  if {$passed} {
    lappend ::lines [format "%-4s %-22s %s" ok $item $detail]
  } elseif {[dict exists $::pending $item]} {
    lappend ::lines [format "%-4s %-22s %s (pending: %s)" OPEN $item $detail [dict get $::pending $item]]
  } else {
    lappend ::lines [format "%-4s %-22s %s" FAIL $item $detail]
    incr ::failures
  }
}
proc centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc distance {box_a box_b} {
  lassign [centre $box_a] xa ya
  lassign [centre $box_b] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# PHYSICAL CELLS
# Fill, decap and tap cells are found by master class and carry no signal pin. They are most of the
# instances of a routed block, so the loops below take the other cells (and the taps where they
# count), and the supply pins of all three are counted by master.
set physical_types [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} continue
    set signal_pins 0
    foreach mterm [$master getMTerms] { if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins } }
    if {!$signal_pins} { dict set physical_types $master [$master getType] }
  }
}
set cells {}
set taps {}
set physical_counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $physical_types $master]} {
    lappend cells $inst
    continue
  }
  dict incr physical_counts $master
  if {[dict get $physical_types $master] eq "CORE_WELLTAP"} { lappend taps $inst }
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_found [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
judge outline [expr {[lmap v $die_found {expr {round($v * 1000)}}] eq [lmap v $die_area {expr {round($v * 1000)}}]}] \
  "die $die_found, settings $die_area"
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] core_x0 core_y0 core_x1 core_y1
set core_area_um2 [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# MACROS
set srams {}
foreach inst $cells {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
judge macro_count [expr {[llength $srams] == 8}] "[llength $srams] SRAMs"
set rows [dict create]
foreach inst $srams {
  set box [$inst getBBox]
  set name [$inst getName]
  regexp {^(u_[a-z]+[0-9])\.} $name -> wrapper
  set expected [expr {$wrapper in $upper_row ? "MX" : "R0"}]
  judge macro_orientation [expr {[$inst getOrient] eq $expected}] "$name [$inst getOrient], plan $expected"
  judge macro_status [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name [$inst getPlacementStatus]"
  set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
  set inside [expr {[microns [$box xMin]] >= $core_x0 && [microns [$box xMax]] <= $core_x1 && [microns [$box yMin]] >= $core_y0 && [microns [$box yMax]] <= $core_y1}]
  judge macro_legal [expr {$on_grid && $inside}] "$name at [microns [$box xMin]] [microns [$box yMin]], grid $on_grid, inside core $inside"
  foreach other $srams {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      judge macro_overlap 0 "$name overlaps [$other getName]"
    }
  }
  dict lappend rows [microns [$box yMin]] $box
}
judge macro_rows [expr {[dict size $rows] == 2}] "[dict size $rows] rows"

# Upright met4 straps of a supply net inside an x span, reaching over a y span
proc straps_within {net_name x0 x1 y0 y1} {
  set count 0
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met4" || [$box getDY] < [$box getDX]} continue
      if {[microns [$box xMin]] < $x0 || [microns [$box xMax]] > $x1} continue
      if {[microns [$box yMin]] > $y0 || [microns [$box yMax]] < $y1} continue
      incr count
    }
  }
  return $count
}

dict for {row boxes} $rows {
  set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
  set left [expr {[microns [[lindex $boxes 0] xMin]] - $core_x0}]
  set right [expr {$core_x1 - [microns [[lindex $boxes end] xMax]]}]
  judge end_channels [expr {$left >= 50.0 && $right >= 50.0}] [format "row at %.2f: %.2f and %.2f um, at least 50" $row $left $right]

  # The rows of an end channel reach the grid only through straps between the core edge and the
  # macro's halo, so each channel needs one of each supply net over the row's height.
  set row_y0 [microns [[lindex $boxes 0] yMin]]
  set row_y1 [microns [[lindex $boxes 0] yMax]]
  set west_edge [expr {[microns [[lindex $boxes 0] xMin]] - $macro_halo}]
  set east_edge [expr {[microns [[lindex $boxes end] xMax]] + $macro_halo}]
  foreach {side x0 x1} [list west $core_x0 $west_edge east $east_edge $core_x1] {
    set found {}
    foreach net_name {VDD VSS} { lappend found $net_name [straps_within $net_name $x0 $x1 $row_y0 $row_y1] }
    judge end_channel_straps [expr {[dict get $found VDD] > 0 && [dict get $found VSS] > 0}] \
      [format "row at %.2f, %s channel: %s met4 straps" $row $side $found]
  }
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    set gap [microns [expr {[[lindex $boxes $index] xMin] - [[lindex $boxes [expr {$index - 1}]] xMax]}]]
    judge macro_gaps [expr {$gap >= 140.0 && $gap <= 160.0}] [format "row at %.2f: gap %.2f um, 140 to 160" $row $gap]
  }
}

# KEEP-OUTS
set intruders 0
set soft_blockages 0
foreach blockage [$block getBlockages] { if {[$blockage isSoft]} { incr soft_blockages } }
set halo_dbu [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach sram $srams {
  set box [$sram getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}
foreach inst [concat $cells $taps] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
    if {$x0 < $keep_x1 && $keep_x0 < $x1 && $y0 < $keep_y1 && $keep_y0 < $y1} { incr intruders }
  }
}
# Global placement leaves cells off the rows, so halos are judged once cells are legal.
if {$legal} {
  judge macro_halo [expr {$intruders == 0}] "$intruders cells within $macro_halo um of an SRAM"
} else {
  lappend lines [format "%-4s %-22s %s" note macro_halo "$intruders cells within $macro_halo um of an SRAM before legalization"]
}
judge channel_keepouts [expr {$soft_blockages >= 10}] "$soft_blockages soft blockages in the gaps and end channels"

# UTILIZATION
# Cells of every kind, taps included, plus the macros, over the core.
set cell_area 0.0
set unplaced 0
foreach inst [concat $cells $taps] {
  set master [$inst getMaster]
  if {[string match *fill* [$master getName]] || [string match *decap* [$master getName]]} continue
  if {![$inst isPlaced]} { incr unplaced }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area_um2}]
judge placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
# The outline was fixed at RTL freeze for this figure, so a routed database, with its trees and
# repair buffers, has its utilization reported beside it rather than held to it.
if {$stage eq "final"} {
  lappend lines [format "%-4s %-22s %s" note utilization [format "%.2f%%, freeze figure %.1f%% (cells %.0f um2 with taps and macros)" $utilization $utilization_max $cell_area]]
} else {
  judge utilization [expr {$utilization <= $utilization_max}] [format "%.2f%%, at most %.1f%% (cells %.0f um2 with taps and macros)" $utilization $utilization_max $cell_area]
}

# PINS AND LAYERS
set wrong_side {}
set high_pins {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {pattern expected} $pin_side_rules {
    if {[string match $pattern $name]} { set side $expected; break }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set found [expr {$x < $core_x0 ? "west" : $x > $core_x1 ? "east" : $y < $core_y0 ? "south" : $y > $core_y1 ? "north" : "inside"}]
      if {$found ne $side} { lappend wrong_side "$name $found" }
      if {[[$box getTechLayer] getRoutingLevel] > [[[$block getTech] findLayer $max_routing_layer] getRoutingLevel]} { lappend high_pins $name }
    }
  }
}
judge pin_sides [expr {![llength $wrong_side]}] "[llength $wrong_side] pins off their side [lrange $wrong_side 0 5]"
judge pin_layers [expr {![llength $high_pins]}] "[llength $high_pins] signal pins above $max_routing_layer"
judge routing_layers [expr {$max_routing_layer eq "met4" && $min_routing_layer eq "met1"}] "signals on $min_routing_layer to $max_routing_layer"
set high_wires 0
set top_level [[[$block getTech] findLayer $max_routing_layer] getRoutingLevel]
# The decoder returns its opcodes as numbers, so the end is compared with the enum's value.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { incr high_wires; break }
  }
}
judge signal_wires [expr {$high_wires == 0}] "$high_wires signal nets with wires above $max_routing_layer"

# REGISTERS BY THEIR PINS
# Registers on a net, looking through buffers; side is D or SCD for loads, Q for the driver.
proc registers_on {net side {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_register $inst] && $pin eq $side} { lappend found $inst; continue }
    if {$depth < 6 && [regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} [[$inst getMaster] getName]]} {
      if {$side in {D SCD} && $pin eq "A"} { set found [concat $found [registers_on [[$inst findITerm X] getNet] $side [expr {$depth + 1}]]] }
      if {$side eq "Q" && $pin eq "X"} { set found [concat $found [registers_on [[$inst findITerm A] getNet] Q [expr {$depth + 1}]]] }
    }
  }
  return $found
}

# A register behind several ports (an address mux, say) counts from the nearest of them.
set reaches [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  set depth -1
  foreach pattern $port_register_ports { if {[string match $pattern [$bterm getName]]} { set depth 2 } }
  if {$depth < 0} continue
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  foreach inst [registers_at_port $bterm $depth] {
    set reach [distance $pin_box [$inst getBBox]]
    if {![dict exists $reaches $inst] || $reach < [dict get $reaches $inst]} { dict set reaches $inst $reach }
  }
}
set far_ports {}
set worst_port 0.0
set port_registers [dict size $reaches]
dict for {inst reach} $reaches {
  set worst_port [expr {max($worst_port, $reach)}]
  if {$reach > $port_reach} { lappend far_ports "[$inst getName] [format %.0f $reach]" }
}
judge port_registers [expr {![llength $far_ports]}] [format "%d registers, worst %.1f um from its pin, at most %.0f; %s" $port_registers $worst_port $port_reach [lrange $far_ports 0 3]]

set far_captures {}
set far_addresses {}
set worst_capture 0.0
set worst_address 0.0
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[string match dout1* $pin]} {
      foreach inst [registers_on $net D] {
        set reach [distance [$iterm getBBox] [$inst getBBox]]
        set worst_capture [expr {max($worst_capture, $reach)}]
        if {$reach > $port_reach} { lappend far_captures "[$inst getName] [format %.0f $reach]" }
      }
    }
    if {[regexp {^(addr1\[\d+\]|csb1)$} $pin]} {
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set reach [distance [$iterm getBBox] [[$driver getInst] getBBox]]
        set worst_address [expr {max($worst_address, $reach)}]
        if {$reach > $address_reach} { lappend far_addresses "[[$driver getInst] getName] [format %.0f $reach]" }
      }
    }
  }
}
judge read_capture [expr {![llength $far_captures]}] [format "worst %.1f um from dout1, at most %.0f; %s" $worst_capture $port_reach [lrange $far_captures 0 3]]
judge read_address [expr {![llength $far_addresses]}] [format "worst %.1f um from addr1 or csb1, at most %.0f; %s" $worst_address $address_reach [lrange $far_addresses 0 3]]

# CLOCK GATES AND SCAN
# A gate's test pin must come from scan_en and test_mode, never from a tie or a constant.
# Buffers, such as scan_en's tree, do not count as a level.
proc fan_in_ports {net depth} {
  set ports {}
  foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
  if {$depth == 0} { return $ports }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set buffer [regexp {__(buf|clkbuf|dlygate\w*)_\d+$} [[[$iterm getInst] getMaster] getName]]
    foreach input [[$iterm getInst] getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set ports [concat $ports [fan_in_ports [$input getNet] [expr {$buffer ? $depth : $depth - 1}]]]
    }
  }
  return [lsort -unique $ports]
}
set gates 0
set bad_gates {}
set plain_flops 0
set scan_flops 0
set asynchronous {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  # Both resets act synchronously, so no register may have a reset or set pin.
  if {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"} {
    lappend asynchronous [$inst getName]
  }
  if {[string match *__sdlclkp_* $master]} {
    incr gates
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    if {$net eq "NULL" || [lsort [lsearch -all -inline -regexp [fan_in_ports $net 4] {^(scan_en|test_mode)$}]] ne {scan_en test_mode}} {
      lappend bad_gates [$inst getName]
    }
  } elseif {[string match *__dlclkp_* $master]} {
    lappend bad_gates [$inst getName]
  } elseif {[regexp {__s[a-z]*df} $master]} {
    incr scan_flops
  } elseif {[is_register $inst]} {
    incr plain_flops
  }
}
judge clock_gate_test_pins [expr {![llength $bad_gates]}] "$gates gates, [llength $bad_gates] without scan_en and test_mode on the test pin [lrange $bad_gates 0 3]"
judge asynchronous_resets [expr {![llength $asynchronous]}] "[llength $asynchronous] registers with a reset or set pin [lrange $asynchronous 0 3]"
judge scan_flops [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops plain flops"

# Chains are traced backward, from each scan flop's SCD pin and each scan_out port through buffers
# to the flop or port that drives it, which keeps the trace linear in the flops.
proc scan_driver {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {[regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[is_register $inst] && [[$driver getMTerm] getName] eq "Q"} { return [list flop $inst] }
    return {}
  }
  return {}
}

set previous [dict create]
set stitched 0
foreach inst $cells {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL" || ![is_register $inst]} continue
  set driver [scan_driver [$scan_data getNet]]
  dict set previous $inst $driver
  if {[lindex $driver 0] eq "port" && [string match scan_in* [lindex $driver 1]]} { incr stitched }
}
if {!$stitched} {
  lappend lines [format "%-4s %-22s %s" note scan_chains "not stitched yet, so chains are not traced"]
} else {
  set chained 0
  set bad_chains {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set driver [scan_driver [[$block findBTerm scan_out\[$chain\]] getNet]]
    set length 0
    while {[lindex $driver 0] eq "flop" && $length <= $scan_flops} {
      incr length
      set driver [dict get $previous [lindex $driver 1]]
    }
    if {$driver ne [list port scan_in\[$chain\]]} { lappend bad_chains "$chain broken after $length from scan_out" }
    incr chained $length
  }
  judge scan_chains [expr {![llength $bad_chains] && $chained == $scan_flops}] "$chained of $scan_flops flops on 16 chains [lrange $bad_chains 0 3]"
}

# SUPPLIES
set floating 0
set cell_held_pins 0
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { incr floating }
    } elseif {[$net getSigType] in {POWER GROUND}} {
      incr cell_held_pins
    }
  }
}

# Fill, decap and tap cells have supply pins alone. Those of their pins that the supply nets do not
# hold, once the other cells' pins are taken off, are unconnected.
set physical_pins 0
dict for {master count} $physical_counts { incr physical_pins [expr {$count * [$master getMTermCount]}] }
set held_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { incr held_pins [$net getITermCount] }
}
incr floating [expr {$physical_pins - ($held_pins - $cell_held_pins)}]
judge supply_pins [expr {$floating == 0}] "$floating supply pins unconnected"
# Before legalization the cells sit off their rails, so only the grid, the macros and the taps are
# checked then, with the other cells taken out of the placement in this session only.
if {!$legal} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED FIRM}} { $inst setPlacementStatus NONE }
  }
}
foreach net {VDD VSS} {
  set failed [catch { check_power_grid -net $net } result]
  judge supply_grid_$net [expr {!$failed}] "check_power_grid: [expr {$failed ? $result : "connected"}]"
}

# CONSTRAINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
# check_setup prints nothing when all is constrained; any other text that does not give the
# count is a report the check cannot read, and fails.
set unconstrained 0
set parsed [expr {[string trim $report] eq "" || [regexp {There (?:is|are) (\d+) unconstrained endpoints?} $report -> unconstrained]}]
judge unconstrained [expr {$parsed && $unconstrained == 0}] [expr {$parsed ? "$unconstrained unconstrained endpoints in func mode" : "unread check_setup report: [string range $report 0 200]"}]

# RESULT
file mkdir $build/reports
set channel [open $build/reports/check_floorplan_$stage.txt w]
foreach line $lines { puts $line; puts $channel $line }
set verdict [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
puts $verdict
puts $channel $verdict
close $channel
if {$failures} { exit 1 }
