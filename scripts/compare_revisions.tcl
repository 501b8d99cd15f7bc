foreach name {REVA_DB REVB_DB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { error "compare_revisions: no database in $name" }
}

# DATABASES
# Revision B is the session's own database, so that a change from tests/cases applies to it as it
# does in the other checks. Revision A is read into a second database.
read_db $::env(REVB_DB)
if {[info exists ::env(COMPARE_CHANGE)] && $::env(COMPARE_CHANGE) ne ""} {
  puts "applying $::env(COMPARE_CHANGE) to revision B in this session"
  source $::env(COMPARE_CHANGE)
}
set database_a [odb::dbDatabase_create]
odb::read_db $database_a $::env(REVA_DB)
set block_a [[$database_a getChip] getBlock]
set block_b [ord::get_db_block]
puts "revision A: $::env(REVA_DB)"
puts "revision B: $::env(REVB_DB)"

# ITEMS
# Die area, every pin shape and every macro placement, in database units
proc items {block} {
  set items [dict create units [$block getDbUnitsPerMicron]]
  set die [$block getDieArea]
  dict set items die_area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set items "pin [$bterm getName]" [lsort $shapes]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set items "macro [$inst getName]" [list {*}[$inst getLocation] [$inst getOrient]] }
  }
  return $items
}
set items_a [items $block_a]
set items_b [items $block_b]

# TEXT
set units [dict get $items_a units]
proc um {value} { return [regsub {\.?0+$} [format %.3f [expr {double($value) / $::units}]] ""] }
proc shape_text {shape} {
  lassign $shape layer x0 y0 x1 y1
  return "$layer [um $x0] [um $y0] [um $x1] [um $y1]"
}
proc value_text {key value} {
  switch -glob -- $key {
    units { return "$value per um" }
    die_area { return [join [lmap coordinate $value {um $coordinate}]] }
    macro* { return "[um [lindex $value 0]] [um [lindex $value 1]] [lindex $value 2]" }
  }
  if {[llength $value] == 1} { return [shape_text [lindex $value 0]] }
  return "[llength $value] shapes on [join [lsort -unique [lmap shape $value {lindex $shape 0}]] {, }]"
}
# For pins with many shapes (the supply straps) the first shape that differs is shown.
proc difference_text {key value_a value_b} {
  if {![string match pin* $key] || ([llength $value_a] == 1 && [llength $value_b] == 1)} {
    return "A [value_text $key $value_a], B [value_text $key $value_b]"
  }
  foreach shape_a $value_a shape_b $value_b {
    if {$shape_a ne $shape_b} {
      set text_a [expr {$shape_a eq "" ? "none" : [shape_text $shape_a]}]
      set text_b [expr {$shape_b eq "" ? "none" : [shape_text $shape_b]}]
      return "[llength $value_a] and [llength $value_b] shapes, first difference A $text_a, B $text_b"
    }
  }
}

# COMPARE
set keys [list units die_area]
foreach kind {pin macro} {
  lappend keys {*}[lsort -unique [concat [dict keys $items_a "$kind *"] [dict keys $items_b "$kind *"]]]
}
set failures 0
foreach key $keys {
  lassign $key item name
  if {![dict exists $items_b $key]} {
    set status FAIL
    set detail "only in revision A"
  } elseif {![dict exists $items_a $key]} {
    set status FAIL
    set detail "only in revision B"
  } elseif {[dict get $items_a $key] ne [dict get $items_b $key]} {
    set status FAIL
    set detail [difference_text $key [dict get $items_a $key] [dict get $items_b $key]]
  } else {
    set status ok
    set detail [value_text $key [dict get $items_a $key]]
  }
  if {$status eq "FAIL"} { incr failures }
  puts [format "%-4s %-8s %s" $status $item [string trim "$name $detail"]]
}

set pins [llength [dict keys $items_a "pin *"]]
set macros [llength [dict keys $items_a "macro *"]]
puts "revision A has $pins pins and $macros macros, revision B [llength [dict keys $items_b {pin *}]] and [llength [dict keys $items_b {macro *}]]"
if {$failures} {
  puts "REVISION COMPARE FAIL ($failures)"
  exit 1
}
puts "REVISION COMPARE PASS"
