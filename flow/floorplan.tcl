source [file join [file dirname [info script]] session.tcl]

read_views
read_verilog $build/synth.v
link_design $top
read_constraints

# OUTLINE
initialize_floorplan -die_area $die_area -core_area $core_area -site unithd
make_tracks
set block [ord::get_db_block]
lassign [list [microns [[$block getCoreArea] xMin]] [microns [[$block getCoreArea] yMin]] \
  [microns [[$block getCoreArea] xMax]] [microns [[$block getCoreArea] yMax]]] core_x0 core_y0 core_x1 core_y1

# SCAN FLOPS
# Flops become their scan twins here; the chains are stitched after global placement.
scan_replace

# Until the chains are stitched, each scan flop takes its enable from scan_en and shifts into itself.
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

# Four macros a row with equal gaps, centred in the core, on the site grid.
set sram_master_db [[dict get $srams [lindex $upper_row 0]] getMaster]
set macro_width [microns [$sram_master_db getWidth]]
set macro_height [microns [$sram_master_db getHeight]]
set end_channel [expr {($core_x1 - $core_x0 - 4 * $macro_width - 3 * $macro_gap) / 2}]
foreach {row row_top orientation} [list $upper_row $upper_row_top MX $lower_row $lower_row_top R0] {
  set y [expr {$row_top - $macro_height}]
  foreach wrapper $row column {0 1 2 3} {
    set x [expr {$core_x0 + $end_channel + $column * ($macro_width + $macro_gap)}]
    set x [expr {round($x / 0.46) * 0.46}]
    set inst [dict get $srams $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}
puts [format "macros: %.2f x %.2f um, end channels %.2f um, gaps %.2f um" $macro_width $macro_height $end_channel $macro_gap]

# PINS
# Each edge is filled from a fixed order, so a later revision with the same ports gets exactly the
# same pins. A revision may also replay the pin order file written below.
proc bus {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} { lappend bits "$name\[$bit\]" }
  return $bits
}

set west {}
set east {}
for {set lane 0} {$lane < 4} {incr lane} {
  set high [expr {12 * $lane + 11}]
  set low [expr {12 * $lane}]
  lappend west pix_die_start\[$lane\] pix_line_start\[$lane\] pix_valid\[$lane\] {*}[bus pix_data $high $low]
  lappend east ref_valid\[$lane\] {*}[bus ref_data $high $low]
  lappend east out_die_start\[$lane\] out_line_start\[$lane\] out_valid\[$lane\] {*}[bus out_data $high $low]
}
set south [concat [bus s_axi_awaddr 15 0] [bus s_axi_awprot 2 0] s_axi_awvalid s_axi_awready \
  [bus s_axi_wdata 31 0] [bus s_axi_wstrb 3 0] s_axi_wvalid s_axi_wready \
  [bus s_axi_bresp 1 0] s_axi_bvalid s_axi_bready \
  core_rst_n core_clk axi_clk axi_rst_n \
  [bus s_axi_araddr 15 0] [bus s_axi_arprot 2 0] s_axi_arvalid s_axi_arready \
  [bus s_axi_rdata 31 0] [bus s_axi_rresp 1 0] s_axi_rvalid s_axi_rready irq]
set north {test_mode scan_en}
for {set chain 0} {$chain < 16} {incr chain} { lappend north scan_in\[$chain\] scan_out\[$chain\] }

set pin_sides [dict create west $west east $east south $south north $north]
set named [lsort [concat $west $east $south $north]]
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}
if {$named ne [lsort $ports]} {
  error "pin order and ports differ: [llength $named] named, [llength $ports] ports"
}

if {[info exists ::env(PIN_ORDER)] && $::env(PIN_ORDER) ne ""} {
  source $::env(PIN_ORDER)
} else {
  # Pins sit on their layer's tracks: met3 every 0.68 um from 0.34, met2 every 0.46 um from 0.23.
  set band_middle [expr {($upper_row_top - $macro_height + $lower_row_top) / 2}]
  set die_x1 [lindex $die_area 2]
  set die_y1 [lindex $die_area 3]
  foreach {side layer pitch centre track offset} [list \
      west $pin_layer_horizontal 6.80 $band_middle 0.68 0.34 \
      east $pin_layer_horizontal 5.44 $band_middle 0.68 0.34 \
      south $pin_layer_vertical 4.60 [expr {$die_x1 / 2}] 0.46 0.23 \
      north $pin_layer_vertical 9.20 [expr {$die_x1 / 2}] 0.46 0.23] {
    set names [dict get $pin_sides $side]
    set count [llength $names]
    for {set index 0} {$index < $count} {incr index} {
      # West and east run north to south, south and north run west to east.
      set along [expr {$side in {west east} ? $centre - ($index - ($count - 1) / 2.0) * $pitch
                                            : $centre + ($index - ($count - 1) / 2.0) * $pitch}]
      set along [expr {$offset + round(($along - $offset) / $track) * $track}]
      switch $side {
        west  { set location [list 0 $along]; set size {1.0 0.30} }
        east  { set location [list $die_x1 $along]; set size {1.0 0.30} }
        south { set location [list $along 0]; set size {0.28 1.0} }
        north { set location [list $along $die_y1]; set size {0.28 1.0} }
      }
      place_pin -pin_name [lindex $names $index] -layer $layer -location $location -pin_size $size \
        -force_to_die_boundary -placed_status
    }
  }
}
write_pin_placement $build/pin_order.tcl -placed_status

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

report_design_area
save_stage floorplan
