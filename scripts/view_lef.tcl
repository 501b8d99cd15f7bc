source [file join [file dirname [info script]] .. flow session.tcl]
set_thread_count 4

read_db $::env(VIEW_DB)
if {[info exists ::env(VIEW_CHANGE)] && $::env(VIEW_CHANGE) ne ""} {
  puts "applying $::env(VIEW_CHANGE) to the database in this session"
  source $::env(VIEW_CHANGE)
}
set block [ord::get_db_block]
set tech [$block getTech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
proc um {value} { return [regsub {\.?0+$} [format %.3f [expr {double($value) / $::units}]] ""] }
proc rect_text {rect} {
  lassign $rect x0 y0 x1 y1
  return "RECT [um [expr {$x0 - $::die_x0}]] [um [expr {$y0 - $::die_y0}]] [um [expr {$x1 - $::die_x0}]] [um [expr {$y1 - $::die_y0}]] ;"
}

# PINS
# The abstract is written from the outline and the pin shapes alone, never from the cells or the
# wires, so that every revision with the same floorplan and grid gets the same file. A shape inside
# another of the same pin and layer (the grid's stubs at the die edge) is left out.
set pins [dict create]
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set shapes [lsort -unique $shapes]
  set kept {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set inside 0
    foreach other $shapes {
      lassign $other other_layer other_x0 other_y0 other_x1 other_y1
      if {$other ne $shape && $other_layer eq $layer && $other_x0 <= $x0 && $other_y0 <= $y0 && $other_x1 >= $x1 && $other_y1 >= $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} { lappend kept $shape }
  }
  if {![llength $kept]} { error "pin [$bterm getName] has no shape" }
  dict set pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] $kept]
}

# OBSTRUCTIONS
# Every routing layer up to the top signal layer is blocked over the die, except for a cut-out
# around each pin of that layer, one minimum spacing wide. The cut-outs are left as holes by
# splitting the die into vertical slabs at their edges and merging equal spans of adjacent slabs.
proc cover_outside {area holes} {
  lassign $area x0 y0 x1 y1
  set edges [list $x0 $x1]
  foreach hole $holes { lappend edges [lindex $hole 0] [lindex $hole 2] }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set open [dict create]
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
      if {$hole_x0 <= $left && $hole_x1 >= $right} { lappend cuts [list $hole_y0 $hole_y1] }
    }
    set spans {}
    set bottom $y0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cut_y0 cut_y1
      if {$cut_y0 > $bottom} { lappend spans [list $bottom $cut_y0] }
      set bottom [expr {max($bottom, $cut_y1)}]
    }
    if {$bottom < $y1} { lappend spans [list $bottom $y1] }
    dict for {span start} $open {
      if {$span ni $spans} {
        lappend rects [list $start [lindex $span 0] $left [lindex $span 1]]
        dict unset open $span
      }
    }
    foreach span $spans {
      if {![dict exists $open $span]} { dict set open $span $left }
    }
  }
  dict for {span start} $open { lappend rects [list $start [lindex $span 0] $x1 [lindex $span 1]] }
  return [lsort -integer -index 1 [lsort -integer -index 0 $rects]]
}

set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set obstructions {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
  set spacing [$layer getSpacing]
  set holes {}
  dict for {name pin} $pins {
    foreach shape [lindex $pin 2] {
      lassign $shape pin_layer x0 y0 x1 y1
      if {$pin_layer ne [$layer getName]} continue
      lappend holes [list [expr {max($x0 - $spacing, [$die xMin])}] [expr {max($y0 - $spacing, [$die yMin])}] \
        [expr {min($x1 + $spacing, [$die xMax])}] [expr {min($y1 + $spacing, [$die yMax])}]]
    }
  }
  lappend obstructions [$layer getName] [cover_outside $die_rect $holes] [llength $holes]
}

# ABSTRACT
set lines [list "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" \
  "UNITS" "  DATABASE MICRONS $units ;" "END UNITS" "" "MACRO $top" "  CLASS BLOCK ;" \
  "  FOREIGN $top 0 0 ;" "  ORIGIN 0 0 ;" "  SIZE [um [expr {[$die xMax] - $die_x0}]] BY [um [expr {[$die yMax] - $die_y0}]] ;"]
foreach name [lsort [dict keys $pins]] {
  lassign [dict get $pins $name] direction use shapes
  lappend lines "  PIN $name" "    DIRECTION $direction ;" "    USE $use ;" "    PORT"
  set current ""
  foreach shape [lsort -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $shapes]]] {
    if {[lindex $shape 0] ne $current} {
      set current [lindex $shape 0]
      lappend lines "      LAYER $current ;"
    }
    lappend lines "        [rect_text [lrange $shape 1 end]]"
  }
  lappend lines "    END" "  END $name"
}
lappend lines "  OBS"
foreach {layer rects holes} $obstructions {
  lappend lines "    LAYER $layer ;"
  foreach rect $rects { lappend lines "      [rect_text $rect]" }
  puts "$layer: [llength $rects] obstruction rectangles around $holes pin cut-outs"
}
lappend lines "  END" "END $top" "" "END LIBRARY"

set channel [open $::env(VIEW_OUT).tmp w]
fconfigure $channel -translation lf
puts $channel [join $lines "\n"]
close $channel
file rename -force $::env(VIEW_OUT).tmp $::env(VIEW_OUT)
puts "lef: [dict size $pins] pins, obstructions on [join [lmap {layer rects holes} $obstructions {set layer}] {, }]"
