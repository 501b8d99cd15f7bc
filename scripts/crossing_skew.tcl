source [file join [file dirname [info script]] .. flow session.tcl]
set_thread_count 4

foreach name {DB CORNER SPEF_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "crossing_skew: $name is not set" }
}
set db [file normalize $::env(DB)]
set corner $::env(CORNER)
if {$corner ni $corners} { error "crossing_skew: $corner is none of the corners $corners" }

# SESSION
read_views $corner
read_db $db
set clock_tree_built 1
read_constraints
set spef [file join $::env(SPEF_DIR) $corner.spef]
if {![file exists $spef]} { error "crossing_skew: no SPEF $spef" }
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# CROSSING SLACKS
# Worst slack of the paths from one clock to the other. A path that ends at no register of the
# other clock (none found) stops the script.
proc crossing_slack {from to check} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check -group_path_count 1]
  if {![llength $paths]} { error "crossing_skew: no $check path from $from to $to" }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set slacks [dict create]
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
  foreach check {max min} {
    dict set slacks $from/$to/$check [crossing_slack $from $to $check]
  }
}

# TOLERANCE
# axi_clk arriving d later than core_clk adds d to the setup slack of core-to-AXI paths and takes it
# from their hold slack, and the other way round for AXI-to-core paths.
proc slack_of {key} { return [lindex [dict get $::slacks $key] 0] }
set late [expr {min([slack_of core_clk/axi_clk/min], [slack_of axi_clk/core_clk/max])}]
set early [expr {min([slack_of core_clk/axi_clk/max], [slack_of axi_clk/core_clk/min])}]

set lines [list "crossing paths between core_clk and axi_clk at $corner on $db" "parasitics: $spef"]
dict for {key value} $slacks {
  lassign $value slack start end
  lappend lines [format "%-22s slack %7.3f ns  %s -> %s" $key $slack $start $end]
}
lappend lines [format "axi_clk may arrive up to %.3f ns after core_clk and up to %.3f ns before it at %s" $late $early $corner]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : [file join [file dirname $db] reports]}]
file mkdir $reports
set channel [open $reports/crossing_skew_$corner.txt w]
foreach line $lines { puts $line; puts $channel $line }
close $channel
if {$late < 0 || $early < 0} { exit 1 }
