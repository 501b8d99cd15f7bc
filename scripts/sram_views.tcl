source [file join [file dirname [info script]] .. flow settings.tcl]

proc slurp {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc spill {path text} {
  file mkdir [file dirname $path]
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

set kit_dir $pdk/libs.ref/sky130_sram_macros

# LIBERTY WITH 0.5 NS ON THE ADDRESS AND MASK PINS
# No standard cell drives these pins within the kit's 40 ps, so repair_design would stop on them.
# They are held to 0.5 ns instead, the Liberty's default for the macro's other inputs.
set lines {}
set replaced 0
foreach line [split [slurp $kit_dir/lib/[file tail $sram_lib]] "\n"] {
  if {[regsub {^(\s*max_transition\s*:\s*)0\.04(\s*;)} $line {\10.5\2} line]} {
    incr replaced
  }
  lappend lines $line
}
if {$replaced != 3} { error "expected 3 pin limits of 0.04 ns in the SRAM Liberty, found $replaced" }
spill $sram_lib [join $lines "\n"]

# LEF WITH GATE AREAS ON THE INPUTS
# The kit's LEF states no antenna data, so the router can't see long wires into the macro.
set lines {}
set marked 0
foreach line [split [slurp $kit_dir/lef/[file tail $sram_lef]] "\n"] {
  lappend lines $line
  if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
    lappend lines "${indent}ANTENNAGATEAREA 0.06 ;"
    incr marked
  }
}
if {$marked != 59} { error "expected 59 input pins on the SRAM LEF, found $marked" }
set text [join $lines "\n"]
regsub {VERSION 5\.4 ;} $text {VERSION 5.7 ;} text
spill $sram_lef $text
puts "sram views: $sram_lib, $sram_lef ($marked inputs marked)"
