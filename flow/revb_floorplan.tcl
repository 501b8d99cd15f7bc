source [file join [file dirname [info script]] session.tcl]

read_views
read_verilog $build/synth.v
link_design $top
read_constraints
set block [ord::get_db_block]
set tech [$block getTech]

# REVISION A
# Outline, pins, macros, taps and grid are copied from revision A's grid database in database
# units. A replay of the pin order file or of the floorplan's arithmetic would pass through
# microns, place_pin and pdngen again, and would only be as exact as those.
if {![info exists ::env(REVA_PDN)] || ![file exists $::env(REVA_PDN)]} {
  error "revision A's grid database is not found: REVA_PDN must name it"
}
set database_a [odb::dbDatabase_create]
odb::read_db $database_a $::env(REVA_PDN)
set block_a [[$database_a getChip] getBlock]
if {[$block_a getDbUnitsPerMicron] != [$block getDbUnitsPerMicron]} {
  error "revision A has [$block_a getDbUnitsPerMicron] database units per micron, revision B [$block getDbUnitsPerMicron]"
}
puts "revision A database: $::env(REVA_PDN)"

proc site_named {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} { return $site }
  }
  error "no site $name in revision B's libraries"
}

proc layer_of {shape} {
  set layer [$::tech findLayer [[$shape getTechLayer] getName]]
  if {$layer eq "NULL"} { error "no layer [[$shape getTechLayer] getName] in revision B's technology" }
  return $layer
}

# Pins of a port, shape for shape. The database puts each new shape first, so shapes are copied
# from last to first to keep revision A's order in every written DEF.
proc copy_pins {bterm_a bterm} {
  foreach pin_a [$bterm_a getBPins] {
    set pin [odb::dbBPin_create $bterm]
    foreach box [lreverse [$pin_a getBoxes]] {
      odb::dbBox_create $pin [layer_of $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    $pin setPlacementStatus [$pin_a getPlacementStatus]
  }
}

# OUTLINE
$block setDieArea [$block_a getDieArea]
$block setCoreArea [$block_a getCoreArea]
foreach row [$block_a getRows] {
  lassign [$row getOrigin] x y
  odb::dbRow_create $block [$row getName] [site_named [[$row getSite] getName]] $x $y \
    [$row getOrient] [$row getDirection] [$row getSiteCount] [$row getSpacing]
}
foreach grid_a [$block_a getTrackGrids] {
  set grid [odb::dbTrackGrid_create $block [layer_of $grid_a]]
  for {set index 0} {$index < [$grid_a getNumGridPatternsX]} {incr index} {
    $grid addGridPatternX {*}[$grid_a getGridPatternX $index]
  }
  for {set index 0} {$index < [$grid_a getNumGridPatternsY]} {incr index} {
    $grid addGridPatternY {*}[$grid_a getGridPatternY $index]
  }
}

# SCAN FLOPS
# As in revision A: scan twins now, each shifting into itself on scan_en until the chains are
# stitched after global placement.
scan_replace
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  set enable [$inst findITerm SCE]
  if {$scan_in eq "NULL" || $enable eq "NULL" || ![string match *df* [[$inst getMaster] getName]]} continue
  $enable connect $scan_enable
  $scan_in connect [[$inst findITerm Q] getNet]
  incr scan_flops
}
puts "scan flops: $scan_flops"

# MACROS
set srams [find_srams]
set macros_a [lmap inst [$block_a getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
if {[lsort $macros_a] ne [lsort [lmap inst [dict values $srams] { $inst getName }]]} {
  error "macros differ: revision A has [lsort $macros_a]"
}
dict for {wrapper inst} $srams {
  set inst_a [$block_a findInst [$inst getName]]
  $inst setOrient [$inst_a getOrient]
  $inst setLocation {*}[$inst_a getLocation]
  $inst setPlacementStatus FIRM
}

# PINS
set ports_a {}
foreach bterm_a [$block_a getBTerms] {
  if {[[$bterm_a getNet] getSigType] in {POWER GROUND}} continue
  lappend ports_a [$bterm_a getName]
  set bterm [$block findBTerm [$bterm_a getName]]
  if {$bterm eq "NULL"} { error "revision B has no port [$bterm_a getName]" }
  copy_pins $bterm_a $bterm
}
if {[llength $ports_a] != [llength [$block getBTerms]]} {
  error "revision A has [llength $ports_a] ports, revision B [llength [$block getBTerms]]"
}
write_pin_placement $build/pin_order.tcl -placed_status

# TAPS
set tap_master [[ord::get_db] findMaster $tap_cell]
set taps 0
foreach inst_a [$block_a getInsts] {
  if {[[$inst_a getMaster] getName] ne $tap_cell} continue
  set tap [odb::dbInst_create $block $tap_master [$inst_a getName]]
  $tap setOrient [$inst_a getOrient]
  $tap setLocation {*}[$inst_a getLocation]
  $tap setPlacementStatus [$inst_a getPlacementStatus]
  $tap setSourceType [$inst_a getSourceType]
  incr taps
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

# GRID
# Generated vias are made again from their parameters, with revision B's own layers.
set vias [dict create]
foreach via_a [$block_a getVias] {
  set params_a [$via_a getViaParams]
  set params [odb::dbViaParams]
  foreach field {XCutSize YCutSize XCutSpacing YCutSpacing XTopEnclosure YTopEnclosure XBottomEnclosure
      YBottomEnclosure NumCutRows NumCutCols XOrigin YOrigin XTopOffset YTopOffset XBottomOffset YBottomOffset} {
    $params set$field [$params_a get$field]
  }
  foreach field {TopLayer CutLayer BottomLayer} {
    $params set$field [$tech findLayer [[$params_a get$field] getName]]
  }
  set via [odb::dbVia_create $block [$via_a getName]]
  $via setViaParams $params
  if {[$via_a getViaGenerateRule] ne "NULL"} {
    $via setViaGenerateRule [$tech findViaGenerateRule [[$via_a getViaGenerateRule] getName]]
  }
  dict set vias [$via_a getName] $via
}

set shapes 0
foreach name {VDD VSS} {
  set net_a [$block_a findNet $name]
  set net [$block findNet $name]
  $net setSpecial
  foreach bterm_a [$net_a getBTerms] {
    set bterm [odb::dbBTerm_create $net [$bterm_a getName]]
    $bterm setIoType [$bterm_a getIoType]
    $bterm setSigType [$bterm_a getSigType]
    $bterm setSpecial
    copy_pins $bterm_a $bterm
  }
  # Shapes go in from last to first, as the pins' do.
  foreach wire_a [$net_a getSWires] {
    set wire [odb::dbSWire_create $net [$wire_a getWireType]]
    foreach box [lreverse [$wire_a getWires]] {
      if {![$box isVia]} {
        odb::dbSBox_create $wire [layer_of $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$box getWireShapeType] [$box getDirection]
      } elseif {[$box getBlockVia] ne "NULL"} {
        odb::dbSBox_create $wire [dict get $vias [[$box getBlockVia] getName]] {*}[$box getViaXY] [$box getWireShapeType]
      } else {
        odb::dbSBox_create $wire [$tech findVia [[$box getTechVia] getName]] {*}[$box getViaXY] [$box getWireShapeType]
      }
      incr shapes
    }
  }
}
puts "revision A outline, [llength [$block getRows]] rows, [llength $ports_a] pins, [dict size $srams] macros, $taps taps and $shapes grid shapes taken over"

report_design_area
save_stage pdn
