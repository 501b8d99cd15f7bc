source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Views of every corner; the SRAM has a typical view only and serves each of them.
proc read_views {{corners ""}} {
  if {$corners eq ""} { set corners $::corners }
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  read_lef $::sram_lef
  define_corners {*}$corners
  set ::loaded_corners $corners
  foreach corner $corners {
    read_liberty -corner $corner [cell_lib $corner]
    read_liberty -corner $corner $::sram_lib
  }
}

# A constraint that names nothing stops the stage.
proc read_constraints {{mode func}} {
  sta::redirect_string_begin
  set failed [catch { read_sdc $::root/constraints/${::top}_$mode.sdc } result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} { error $result }
  set unmatched [regexp -all -line {(not found|no valid objects)} $messages]
  if {$unmatched} { error "$unmatched constraint objects of the $mode mode match nothing" }
  foreach name $::loaded_corners {
    dict for {layer values} [dict get $::layer_rc $name] {
      lassign $values resistance capacitance
      set_layer_rc -corner $name -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach via {mcon via via2 via3} { set_layer_rc -corner $name -via $via -resistance $::via_resistance }
    set_wire_rc -corner $name -signal -layers {met2 met3}
    set_wire_rc -corner $name -clock -layers {met3 met4}
  }
  foreach pattern $::dont_use { set_dont_use [get_lib_cells */$pattern] }
}

proc open_stage {stage {corners ""}} {
  read_views $corners
  read_db $::build/$stage.odb
  read_constraints

  # conb_1 beside some cells breaks npc.2, so it keeps one site clear on each side.
  set_placement_padding -global -left $::detail_padding -right $::detail_padding
  set_placement_padding -masters $::tie_cell -left 1 -right 1
}

proc save_stage {stage} {
  write_db $::build/$stage.odb.tmp
  file rename -force $::build/$stage.odb.tmp $::build/$stage.odb
}

# UNITS AND MACROS
proc dbu {microns} { return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}] }
proc microns {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# The SRAMs by wrapper name, u_coef0 to u_cov3
proc find_srams {} {
  set srams [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    if {![regexp {^(u_[a-z]+[0-9])\.} [$inst getName] -> wrapper]} {
      error "SRAM [$inst getName] sits in no memory wrapper"
    }
    dict set srams $wrapper $inst
  }
  if {[lsort [dict keys $srams]] ne [lsort [concat $::upper_row $::lower_row]]} {
    error "SRAM wrappers found: [dict keys $srams]"
  }
  return $srams
}

# CELLS BESIDE MACRO PINS
# Lower-left corner, in microns, for a cell beside a macro pin, just outside the macro's halo, on
# the macro's face nearest the pin. Placement anchors the read-address drivers and capture registers
# with it, and the ECO stage moves read-address drivers back with it.
proc beside_pin {inst iterm cell} {
  set box [$iterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set macro [$inst getBBox]
  set width [microns [[$cell getMaster] getWidth]]
  set height [microns [[$cell getMaster] getHeight]]
  set reach [expr {$::macro_halo + 1.0}]
  set faces [list \
    west [expr {abs($x - [microns [$macro xMin]])}] east [expr {abs($x - [microns [$macro xMax]])}] \
    south [expr {abs($y - [microns [$macro yMin]])}] north [expr {abs($y - [microns [$macro yMax]])}]]
  switch [lindex [lsort -real -stride 2 -index 1 $faces] 0] {
    west  { return [list [expr {[microns [$macro xMin]] - $reach - $width}] [expr {$y - $height / 2}]] }
    east  { return [list [expr {[microns [$macro xMax]] + $reach}] [expr {$y - $height / 2}]] }
    south { return [list [expr {$x - $width / 2}] [expr {[microns [$macro yMin]] - $reach - $height}]] }
    north { return [list [expr {$x - $width / 2}] [expr {[microns [$macro yMax]] + $reach}]] }
  }
}

# REGISTERS AT PORTS
proc is_register {inst} { return [regexp {__s?e?df} [[$inst getMaster] getName]] }

# Instances in the order of their names, each once. A list sorted by database handles, which are
# memory addresses, follows the build folder's path: the clock tree stage's SRAM taps and capture
# delay cells changed with the path's length until its registers were taken in this order.
proc by_name {insts} {
  set named [dict create]
  foreach inst $insts { dict set named [$inst getName] $inst }
  return [lmap name [lsort [dict keys $named]] { dict get $named $name }]
}

# First registers behind a port, through at most depth cells of logic and any number of buffers:
# the D side of an input, the Q side of an output.
proc registers_at_port {bterm depth} {
  set found {}
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set work [list [list [$bterm getNet] 0]]
  set seen {}
  while {[llength $work]} {
    set work [lassign $work item]
    lassign $item net level
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} continue
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq [expr {$input ? "D" : "Q"}]} { lappend found $inst }
        continue
      }
      set next [expr {[regexp {__(clk)?buf_|__dlygate|__dlymetal} $master] ? $level : $level + 1}]
      if {$next > $depth} continue
      if {$input && [$iterm isInputSignal]} {
        foreach other [$inst getITerms] { if {[$other isOutputSignal]} { lappend work [list [$other getNet] $next] } }
      } elseif {!$input && [$iterm isOutputSignal]} {
        foreach other [$inst getITerms] { if {[$other isInputSignal]} { lappend work [list [$other getNet] $next] } }
      }
    }
  }
  return [by_name $found]
}

# Slew, load and wire-length repair with test_mode let free. The SDC holds test_mode constant in
# each mode, so repair under that case analysis passes over its net, whose loads reached 8.7 ns of
# slew at ss on closure 3's routed layout (3.7 ns at global routing in closure 1).
proc repair_design_all_nets {args} {
  unset_case_analysis [get_ports test_mode]
  repair_design {*}$args
  set_case_analysis 0 [get_ports test_mode]
}
