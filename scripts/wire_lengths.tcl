# Wire length per layer and via count of every tenth signal net of a routed database, for
# calibrating the estimates' layer RC against extraction (scripts/fit_layer_rc.py).
source [file join [file dirname [info script]] .. flow session.tcl]
read_db $::env(RC_DB)
set block [ord::get_db_block]
set layers {li1 met1 met2 met3 met4}
set out [open $::env(RC_LENGTHS) w]
puts $out "net,[join $layers ,],vias"
set index 0
# The decoder returns its opcodes as numbers, so they are compared with the enum's values.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  if {[incr index] % 10} continue
  set length [dict create]
  foreach layer $layers { dict set length $layer 0 }
  set vias 0
  set previous ""
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} { incr vias; continue }
    if {$opcode ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} { set previous ""; continue }
    set point [lrange [$decoder getPoint] 0 1]
    set layer [[$decoder getLayer] getName]
    if {$previous ne "" && [dict exists $length $layer]} {
      lassign $previous x0 y0
      lassign $point x1 y1
      dict incr length $layer [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $point
  }
  puts $out "[$net getName],[join [lmap layer $layers {microns [dict get $length $layer]}] ,],$vias"
}
close $out
