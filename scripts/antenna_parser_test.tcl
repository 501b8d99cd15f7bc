# The ECO stage reads the router's antenna report with antenna_violations (flow/eco.tcl). This
# test takes that procedure from the stage's script as it stands and runs it on two reports in
# tests/cases: one written in the report's form, whose nets and pins it must read, and one whose
# violation stands outside any net and pin, which it must refuse.
set root [file normalize [file join [file dirname [info script]] ..]]
set channel [open $root/flow/eco.tcl]
set text [read $channel]
close $channel
set start [string first "proc antenna_violations " $text]
if {$start < 0} { puts "FAIL no proc antenna_violations in flow/eco.tcl"; exit 1 }
set end $start
set body ""
while {$end < [string length $text]} {
  set newline [string first "\n" $text $end]
  if {$newline < 0} { set newline [string length $text] }
  append body [string range $text $end $newline]
  set end [expr {$newline + 1}]
  if {[info complete $body]} break
}
eval $body

set failures 0
set expected [dict create net_a {u_a/A} net_b {u_c/B}]
if {[catch { antenna_violations $root/tests/cases/antenna_report_good.rpt } found]} {
  puts "FAIL the report in the router's form stopped the parser: $found"
  incr failures
} elseif {$found ne $expected} {
  puts "FAIL the report in the router's form read as {$found}, expected {$expected}"
  incr failures
} else {
  puts "ok   the report in the router's form read as {$found}"
}
if {![catch { antenna_violations $root/tests/cases/antenna_report_bad.rpt } found]} {
  puts "FAIL the report with a violation outside a net and pin passed as {$found}"
  incr failures
} elseif {![string match "*violation outside a net and pin*" $found]} {
  puts "FAIL the report with a violation outside a net and pin stopped the parser on another error: $found"
  incr failures
} else {
  puts "ok   the report with a violation outside a net and pin is refused: $found"
}
if {$failures} { puts "ANTENNA PARSER FAIL ($failures)"; exit 1 }
puts "ANTENNA PARSER PASS"
