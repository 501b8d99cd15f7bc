source [file join [file dirname [info script]] .. flow session.tcl]
set_thread_count 4

read_db $::env(VIEW_DB)

# An unrouted net would go into the SPEF with no parasitics at all.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] signal nets have no wiring, for example [lrange $unrouted 0 4]"
}

# RC RULES BY CORNER
set corner $::env(CORNER)
if {$corner ni $corners} { error "unknown corner $corner" }
set rc [expr {$corner eq $slow_corner ? "max" : $corner eq $fast_corner ? "min" : "nom"}]
set rules $pdk/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef $::env(VIEW_OUT).tmp
file rename -force $::env(VIEW_OUT).tmp $::env(VIEW_OUT)
puts "spef $corner: $rc rules, [file size $::env(VIEW_OUT)] bytes"
