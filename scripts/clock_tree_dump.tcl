foreach name {DB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "clock_tree_dump: $name is not set" }
}
if {![file exists $::env(DB)]} { error "clock_tree_dump: no database $::env(DB)" }
set_thread_count 1
read_db $::env(DB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

proc centre {box} {
  return [format "%.2f %.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::scale}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::scale}]]
}

proc corners {box} {
  return [format "%.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($::scale)}] [expr {[$box yMin] / double($::scale)}] \
    [expr {[$box xMax] / double($::scale)}] [expr {[$box yMax] / double($::scale)}]]
}

# DRIVER CLASSES
# A balance buffer belongs to the planned stage whose name it carries.
set planned_patterns {core_clk_root clock_centre_* clock_*_to_* clock_*_south clock_*_band clock_*_north
  clock_rib_* clock_tap_* clock_free_*}
proc driver_class {inst} {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} { return gate }
  regsub {_balance_.*$} [$inst getName] "" stage
  foreach pattern $::planned_patterns {
    if {[string match $pattern $stage]} { return planned }
  }
  return local
}

set lines [list "die [corners [$block getDieArea]]"]

# MACROS
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend lines "macro [corners [$inst getBBox]] [$inst getName]"
  incr macros
}

# CLOCK CONNECTIONS
# A clock port drives the planned root, so its net is drawn with the planned tree.
set nets 0
set wires 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver "[driver_class $inst] [centre [$inst getBBox]]"
    } elseif {[$iterm isInputSignal]} {
      lappend sinks [centre [$inst getBBox]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set driver "planned [centre [$bterm getBBox]]" }
  }
  if {$driver eq ""} continue
  incr nets
  foreach sink $sinks {
    lappend lines "wire $driver $sink"
    incr wires
  }
}

puts "clock nets $nets, connections $wires, macros $macros"
if {$nets == 0} { error "clock_tree_dump: $::env(DB) has no driven clock nets" }
if {$macros == 0} { error "clock_tree_dump: $::env(DB) has no macros" }
set out [open $::env(OUT) w]
puts $out [join $lines \n]
close $out
