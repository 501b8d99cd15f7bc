source [file join [file dirname [info script]] .. flow settings.tcl]
set frozen_die $die_area
set frozen_core $core_area
set_thread_count 4

if {![info exists ::env(DB)] || $::env(DB) eq ""} { error "utilization: DB is not set" }
set db [file normalize $::env(DB)]
read_db $db
if {[info exists ::env(UTILIZATION_CHANGE)] && $::env(UTILIZATION_CHANGE) ne ""} {
  puts "applying $::env(UTILIZATION_CHANGE) to the database in this session"
  source $::env(UTILIZATION_CHANGE)
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc area {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::units / $::units}]
}

# CLOCK NETWORK
# Every cell reached from a clock port before a register or a macro serves the clock.
set clock_cells [dict create]
foreach clock_name {core_clk axi_clk} {
  set work [list [[$block findBTerm $clock_name] getNet]]
  set seen [dict create]
  while {[llength $work]} {
    set work [lassign $work net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [regexp {__s?e?df} [[$inst getMaster] getName]]} continue
      dict set clock_cells $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend work [$output getNet] }
      }
    }
  }
}

# CELLS BY KIND
# Synthesis names its cells _N_ or after the RTL hierarchy, so a buffer named otherwise was added
# by the flow (port buffers and repair).
proc kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  set kit [regexp {^sky130_(fd|ef)_sc_hd__} $name]
  switch -- [$master getType] {
    BLOCK { return [expr {$name eq $::sram_master ? "macros" : ""}] }
    CORE_WELLTAP { return [expr {$name eq $::tap_cell ? "taps" : ""}] }
    CORE_SPACER {
      if {$kit && [regexp {__fill_} $name]} { return fill }
      if {$kit && [regexp {__decap_} $name]} { return decap }
      return ""
    }
    CORE_ANTENNACELL { return [expr {$kit ? "antenna diodes" : ""}] }
    CORE_TIEHIGH - CORE_TIELOW { return [expr {$kit ? "tie cells" : ""}] }
    CORE {
      if {!$kit} { return "" }
      if {[regexp {__fill_} $name]} { return fill }
      if {[regexp {__decap_} $name]} { return decap }
      if {[regexp {__s?dlclkp_} $name]} { return "clock gates" }
      if {[dict exists $::clock_cells $inst]} { return "clock tree" }
      if {[regexp {__s[a-z]*df} $name]} { return "scan flops" }
      if {[regexp {__e?df} $name]} { return "other flops" }
      if {[regexp {__conb_} $name]} { return "tie cells" }
      set cell_name [$inst getName]
      if {[regexp {__(clk)?(buf|inv|dly)} $name] && ![regexp {^_|\.} $cell_name]} { return "flow buffers" }
      return logic
    }
  }
  return ""
}

set included {logic "scan flops" "other flops" "clock gates" "clock tree" "flow buffers" "tie cells" "antenna diodes" taps macros}
set excluded {fill decap}
set terms [dict create]
foreach term [concat $included $excluded] { dict set terms $term {0 0.0} }
set unknown [dict create]
set unplaced 0
foreach inst [$block getInsts] {
  set term [kind $inst]
  if {$term eq ""} {
    dict incr unknown "[[$inst getMaster] getName] ([[$inst getMaster] getType])"
    continue
  }
  if {![$inst isPlaced]} { incr unplaced }
  lassign [dict get $terms $term] count sum
  dict set terms $term [list [incr count] [expr {$sum + [area [$inst getBBox]]}]]
}

# AREAS
set core_area [area [$block getCoreArea]]
set die_area_um2 [area [$block getDieArea]]
set row_area 0.0
foreach row [$block getRows] { set row_area [expr {$row_area + [area [$row getBBox]]}] }
proc term_area {names} {
  set sum 0.0
  foreach name $names { set sum [expr {$sum + [lindex [dict get $::terms $name] 1]}] }
  return $sum
}
set cell_area [term_area [lrange $included 0 end-2]]
set tap_area [term_area taps]
set macro_area [term_area macros]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set report [list "utilization of $db" "" [format "%-16s %8s %12s %8s" term cells "area um2" "% core"]]
foreach term [concat $included $excluded] {
  lassign [dict get $terms $term] count sum
  set mark [expr {$term in $excluded ? " (excluded)" : ""}]
  lappend report [format "%-16s %8d %12.1f %8.2f%s" $term $count $sum [expr {100.0 * $sum / $core_area}] $mark]
}
lappend report "" \
  [format "cells without taps %12.1f um2" $cell_area] \
  [format "taps               %12.1f um2 (%d)" $tap_area [lindex [dict get $terms taps] 0]] \
  [format "macros             %12.1f um2 (%d)" $macro_area [lindex [dict get $terms macros] 0]] \
  [format "core               %12.1f um2, rows %.1f um2, die %.1f um2" $core_area $row_area $die_area_um2] \
  [format "utilization        %12.2f %%, against %.1f %% at RTL freeze" $utilization $utilization_max] ""

# CHECKS
set failures 0
proc judge {item passed detail} {
  lappend ::report [format "%-4s %-18s %s" [expr {$passed ? "ok" : "FAIL"}] $item $detail]
  if {!$passed} { incr ::failures }
}
judge master_class [expr {![dict size $unknown]}] "masters of no known class: [dict size $unknown] [lrange [dict keys $unknown] 0 3]"
judge placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
judge macros [expr {[lindex [dict get $terms macros] 0] == 8}] "[lindex [dict get $terms macros] 0] SRAMs"
judge taps [expr {[lindex [dict get $terms taps] 0] > 0}] "[lindex [dict get $terms taps] 0] tap cells"
# The outline was fixed at RTL freeze for 43%. From then on the die and core must be exactly the
# frozen ones, and the utilization is reported beside the freeze figure.
set die [$block getDieArea]
set core [$block getCoreArea]
set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($units)} }]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($units)} }]
set same 1
foreach value [concat $outline $core_box] frozen [concat $frozen_die $frozen_core] {
  if {abs($value - $frozen) > 0.0005} { set same 0 }
}
judge outline $same "die {$outline} core {$core_box}, frozen die {$frozen_die} core {$frozen_core}"
set verdict [expr {$failures ? "UTILIZATION FAIL ($failures)" : "UTILIZATION PASS"}]
lappend report $verdict

# REPORT
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : [file join [file dirname $db] reports]}]
file mkdir $reports
set channel [open $reports/utilization.txt w]
foreach line $report { puts $line; puts $channel $line }
close $channel

# FIGURES FOR THE OUTLINE
set channel [open $reports/utilization_figures.txt w]
puts $channel "database $db"
puts $channel [format "cell_area_um2 %.3f" $cell_area]
puts $channel [format "tap_count %d" [lindex [dict get $terms taps] 0]]
puts $channel [format "tap_area_um2 %.3f" $tap_area]
puts $channel [format "macro_area_um2 %.3f" $macro_area]
puts $channel [format "macro_count %d" [lindex [dict get $terms macros] 0]]
set sram [[ord::get_db] findMaster $sram_master]
puts $channel [format "macro_width_um %.3f" [expr {double([$sram getWidth]) / $units}]]
puts $channel [format "macro_height_um %.3f" [expr {double([$sram getHeight]) / $units}]]
puts $channel [format "row_area_um2 %.3f" $row_area]
puts $channel [format "core_area_um2 %.3f" $core_area]
puts $channel [format "utilization_pct %.3f" $utilization]
puts $channel "unknown_masters [dict size $unknown]"
puts $channel "unplaced $unplaced"
close $channel
if {$failures} { exit 1 }
