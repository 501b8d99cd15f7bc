source [file join [file dirname [info script]] .. flow session.tcl]
set_thread_count 4

read_db $::env(VIEW_DB)

# The hand-off gets the floorplan's own pin order file, once the signal pins of the database
# are shown to stand exactly as it places them. The supply pins come later, from the grid.
set supply_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { lappend supply_pins [$bterm getName] }
}

write_pin_placement $::env(VIEW_OUT).db -placed_status
set database_file [open $::env(VIEW_OUT).db]
set database_order {}
foreach line [split [string trim [read $database_file]] "\n"] {
  if {[regexp {\-pin_name (\S+)} $line -> pin] && $pin in $supply_pins} continue
  lappend database_order $line
}
close $database_file
file delete $::env(VIEW_OUT).db

set floorplan_file [open $build/pin_order.tcl]
set floorplan_order [split [string trim [read $floorplan_file]] "\n"]
close $floorplan_file

foreach floorplan_line $floorplan_order database_line $database_order {
  if {$floorplan_line ne $database_line} {
    error "the signal pins of $::env(VIEW_DB) differ from $build/pin_order.tcl:\n  $floorplan_line\n  $database_line"
  }
}
puts "pins: [llength $floorplan_order] signal pins as the floorplan placed them, [llength $supply_pins] supply pins"

# file copy keeps the source's time, which make would see as newer than the view.
file copy -force $build/pin_order.tcl $::env(VIEW_OUT)
file mtime $::env(VIEW_OUT) [clock seconds]
