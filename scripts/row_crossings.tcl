source [file join [file dirname [info script]] .. flow session.tcl]
read_db $::env(CROSSINGS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set srams [find_srams]

# CHANNELS
# Each macro row is crossed only in its gaps and end channels: the macro obstructs met1 to met4
# over all but a few microns of its area. A channel is counted inside the macros' halos.
proc channels {row} {
  set boxes [lsort -real -index 0 [lmap wrapper $row {
    set box [[dict get $::srams $wrapper] getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
  }]]
  set edges [list $::core_x0]
  foreach box $boxes { lappend edges [expr {[lindex $box 0] - $::macro_halo}] [expr {[lindex $box 2] + $::macro_halo}] }
  lappend edges $::core_x1
  set result {}
  foreach {x0 x1} $edges { lappend result [list $x0 $x1] }
  return [list [lindex $boxes 0 1] [lindex $boxes 0 3] $result]
}

# Tracks of a vertical layer in [x0, x1], less those under the supply straps. The met1-to-met4
# via stacks under each met4 strap take met2 over the same width.
proc free_tracks {layer_name x0 x1 strap_spans} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  set spacing [microns [$layer getSpacing]]
  set half [expr {[microns [$layer getWidth]] / 2 + $spacing}]
  set free 0
  foreach track [$grid getGridX] {
    set x [microns $track]
    if {$x < $x0 || $x > $x1} continue
    set blocked 0
    foreach span $strap_spans {
      if {$x + $half > [lindex $span 0] && $x - $half < [lindex $span 1]} { set blocked 1; break }
    }
    if {!$blocked} { incr free }
  }
  return $free
}

set strap_spans {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met4"} continue
      if {[$box getDY] < [$box getDX]} continue
      lappend strap_spans [list [microns [$box xMin]] [microns [$box xMax]]]
    }
  }
}

# DEMAND FROM THE GLOBAL ROUTES
# A net crosses a channel where one of its met2 or met4 guides spans the row's middle height.
set vertical {met2 met4}
puts [format "%-6s %-8s %9s %9s %6s %6s %6s %7s" row channel x0 x1 met2 met4 free nets]
foreach {row_name row} [list upper $upper_row lower $lower_row] {
  lassign [channels $row] row_y0 row_y1 spans
  set middle [dbu [expr {($row_y0 + $row_y1) / 2}]]
  set demand [lrepeat [llength $spans] 0]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set crossed [lrepeat [llength $spans] 0]
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni $vertical} continue
      set box [$guide getBox]
      if {[$box yMin] > $middle || [$box yMax] < $middle} continue
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set index 0
      foreach span $spans {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { lset crossed $index 1 }
        incr index
      }
    }
    set index 0
    foreach flag $crossed { lset demand $index [expr {[lindex $demand $index] + $flag}]; incr index }
  }
  set index 0
  foreach span $spans {
    lassign $span x0 x1
    set met2 [free_tracks met2 $x0 $x1 $strap_spans]
    set met4 [free_tracks met4 $x0 $x1 $strap_spans]
    set name [expr {$index == 0 || $index == [llength $spans] - 1 ? "end" : "gap"}]
    puts [format "%-6s %-8s %9.2f %9.2f %6d %6d %6d %7d" $row_name "$name$index" $x0 $x1 $met2 $met4 \
      [expr {$met2 + $met4}] [lindex $demand $index]]
    incr index
  }
}

# DEMAND FROM THE PINS
# Before routing, a net crosses a row when it has pins on both sides of it: below the row's lower
# face and above its upper face. A macro's own pins count on the face they sit on.
puts [format "%-6s %7s %7s %7s" row nets upward downward]
foreach {row_name row} [list upper $upper_row lower $lower_row] {
  lassign [channels $row] row_y0 row_y1
  set crossing 0
  set upward 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set below 0
    set above 0
    set driver ""
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set side [expr {$y < $row_y0 ? "below" : ($y > $row_y1 ? "above" : "")}]
      if {$side eq ""} continue
      incr $side
      if {[$iterm isOutputSignal]} { set driver $side }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set side [expr {$y < $row_y0 ? "below" : ($y > $row_y1 ? "above" : "")}]
      if {$side eq ""} continue
      incr $side
      if {[$bterm getIoType] eq "INPUT"} { set driver $side }
    }
    if {!$below || !$above} continue
    incr crossing
    if {$driver eq "below"} { incr upward }
  }
  puts [format "%-6s %7d %7d %7d" $row_name $crossing $upward [expr {$crossing - $upward}]]
}
