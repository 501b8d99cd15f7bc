source [file join [file dirname [info script]] .. flow session.tcl]
set_thread_count 4

# One corner a session, because a second corner's clock-to-output would leak into this view.
set corner $::env(CORNER)
if {$corner ni $corners} { error "unknown corner $corner" }
read_views [list $corner]
read_db $::env(VIEW_DB)

# CLOCK PORTS UNDRIVEN
# write_timing_model adds the delay of a clock port's driving cell to every arc of the model,
# which the parent's own clock tree already carries, so the SDC's driving cell is kept off them.
rename ::sta::set_drive_cell_cmd ::sta::sdc_set_drive_cell_cmd
proc ::sta::set_drive_cell_cmd {library cell port args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  if {[get_full_name $port] in $clock_ports} return
  sdc_set_drive_cell_cmd $library $cell $port {*}$args
}

# PARASITICS
# The SPEF goes in ahead of the SDC, whose port budgets refer to the mean clock arrival.
if {$::env(VIEW_ROUTED)} {
  read_spef $::env(VIEW_SPEF)
}
set ::clock_tree_built $::env(VIEW_ROUTED)
read_constraints func
if {!$::env(VIEW_ROUTED)} {
  puts "note: placed database, so clocks are ideal and parasitics are estimated from placement"
  estimate_parasitics -placement
}

# Every driver with a load must have parasitics. Outputs left open have no net in the SPEF.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set block [ord::get_db_block]
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> driver]} continue
  if {[regexp {^(.+)/([^/]+)$} $driver -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
  } else {
    set term [$block findBTerm $driver]
  }
  if {$term eq "NULL"} {
    lappend unannotated $driver
    continue
  }
  set net [$term getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unannotated $driver }
}
puts "drivers with loads and no parasitics: [llength $unannotated]"
if {$::env(VIEW_ROUTED) && [llength $unannotated]} {
  error "the SPEF leaves [llength $unannotated] drivers without parasitics, for example [lrange $unannotated 0 4]"
}

# SRAM PATHS
# The SRAM's typical-only view serves every corner, so any arc through it is an estimate.
set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
if {[llength $srams] != 8} { error "found [llength $srams] SRAMs" }
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set ports [concat [all_inputs -no_clocks] [all_outputs]]
set sram_ports {}
foreach port [all_inputs -no_clocks] {
  if {[llength [find_timing_paths -from $port -to $sram_inputs -path_delay min_max]]} { lappend sram_ports [get_full_name $port] }
}
foreach port [all_outputs] {
  if {[llength [find_timing_paths -through $sram_outputs -to $port -path_delay min_max]]} { lappend sram_ports [get_full_name $port] }
}
puts "ports with a path through an SRAM: [llength $sram_ports] of [llength $ports] [lrange $sram_ports 0 9]"

write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEW_OUT).tmp

# ESTIMATE MARK
# The library's own comment attribute carries it, so that every Liberty reader keeps the mark.
set sram_model [file rootname [file tail $sram_lib]]
set mark "estimate: every figure on an SRAM path comes from the macro's typical-only model $sram_model,\
  which serves every corner; [llength $sram_ports] of [llength $ports] ports have such a path at $corner"
set channel [open $::env(VIEW_OUT).tmp]
set liberty [read $channel]
close $channel
if {![regsub {\n(\s*comment\s*:\s*)"";} $liberty "\n\\1\"$mark\";" liberty]} {
  error "the timing model has no empty library comment to carry the estimate mark"
}
set channel [open $::env(VIEW_OUT).tmp w]
puts -nonewline $channel $liberty
close $channel
file rename -force $::env(VIEW_OUT).tmp $::env(VIEW_OUT)
puts "lib $corner: $mark"
