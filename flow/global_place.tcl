source [file join [file dirname [info script]] session.tcl]
open_stage pdn $place_corners
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] core_x0 core_y0 core_x1 core_y1
set srams [find_srams]

# ANCHORED REGISTERS
# Registers that must sit by a pin are put beside it and held through global placement, which
# draws their logic toward them. The next stage releases and legalizes them. Anchoring waits until
# the grid is built, because pdngen breaks the rails under placed cells.
proc anchor {inst x y} {
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  incr ::anchor_count
}

set anchor_count 0
set channel_keepouts {}
dict for {wrapper inst} $srams {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue

    # Read address and csb1 drivers, whose pins allow a 40 ps transition
    if {[regexp {^(addr1\[\d+\]|csb1)$} $pin]} {
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        lassign [beside_pin $inst $iterm [$other getInst]] x y
        anchor [$other getInst] $x $y
        lappend channel_keepouts [list [expr {$x - 12}] [expr {$y - 12}] [expr {$x + 24}] [expr {$y + 15}]]
      }
    }

    # Capture registers of the read data, loaded half a cycle after the pin changes
    if {[string match {dout1*} $pin]} {
      foreach other [$net getITerms] {
        if {![$other isInputSignal] || ![is_register [$other getInst]]} continue
        lassign [beside_pin $inst $iterm [$other getInst]] x y
        anchor [$other getInst] $x $y
      }
    }
  }
}

# Port registers, a few microns inside the core from their pin and clear of its buffer
set stagger 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  set pin_box [$bterm getBBox]
  set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set depth 0
  foreach pattern $port_register_ports { if {[string match $pattern [$bterm getName]]} { set depth 2 } }
  foreach inst [registers_at_port $bterm $depth] {
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    # South and north pins stand closer than a register is wide, so their registers alternate rows.
    set stagger [expr {($stagger + 1) % 4}]
    if {$pin_x <= $core_x0} {
      anchor $inst [expr {$core_x0 + 15}] [expr {$pin_y - $height / 2}]
    } elseif {$pin_x >= $core_x1} {
      anchor $inst [expr {$core_x1 - 15 - $width}] [expr {$pin_y - $height / 2}]
    } elseif {$pin_y <= $core_y0} {
      anchor $inst [expr {$pin_x - $width / 2}] [expr {$core_y0 + 15 + 2 * $stagger * $height}]
    } else {
      anchor $inst [expr {$pin_x - $width / 2}] [expr {$core_y1 - 15 - (2 * $stagger + 1) * $height}]
    }
  }
}
puts "anchored registers: $anchor_count"

# CHANNEL KEEP-OUTS
# Soft blockages keep the global placer's logic out of the gaps and end channels, whose mouths
# would otherwise overflow in routing. The read address corners stay open.
set blockage_count 0
foreach row [list $upper_row $lower_row] {
  set boxes [lmap wrapper $row { [dict get $srams $wrapper] getBBox }]
  set row_y0 [microns [[lindex $boxes 0] yMin]]
  set row_y1 [microns [[lindex $boxes 0] yMax]]
  set edges [list $core_x0]
  foreach box $boxes { lappend edges [microns [$box xMin]] [microns [$box xMax]] }
  lappend edges $core_x1
  foreach {x0 x1} $edges {
    set x0 [expr {$x0 == $core_x0 ? $x0 : $x0 + $macro_halo}]
    set x1 [expr {$x1 == $core_x1 ? $x1 : $x1 - $macro_halo}]
    set free [list [list $row_y0 $row_y1]]
    foreach keepout $channel_keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$kx1 <= $x0 || $kx0 >= $x1} continue
      set next {}
      foreach span $free {
        lassign $span low high
        if {$ky1 <= $low || $ky0 >= $high} { lappend next $span; continue }
        if {$ky0 > $low} { lappend next [list $low $ky0] }
        if {$ky1 < $high} { lappend next [list $ky1 $high] }
      }
      set free $next
    }
    foreach span $free {
      lassign $span low high
      if {$high - $low < 10.0} continue
      set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $low] [dbu $x1] [dbu $high]]
      $blockage setSoft
      incr blockage_count
    }
  }
}
puts "channel keep-outs: $blockage_count"

# SCAN ENABLE
# Every scan flop's enable hangs on scan_en until the chains are stitched, and its buffer tree is
# built then. Repair here would spend most of its time on that one net.
set scan_enable [$block findNet scan_en]
$scan_enable setDoNotTouch 1

# GLOBAL PLACEMENT
# Nets are weighted by slack once, at half overflow, because each weighting runs a full
# repair_design. The CI run places for wirelength only, since it judges constraints and legality.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
if {$place_timing_driven} {
  global_placement -timing_driven -density $place_density -pad_left $global_padding -pad_right $global_padding -timing_driven_net_reweight_overflow 50
} else {
  global_placement -density $place_density -routability_driven -pad_left $global_padding -pad_right $global_padding
}
save_stage place_global
