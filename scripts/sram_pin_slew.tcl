source [file join [file dirname [info script]] .. flow session.tcl]
set_thread_count 4

foreach name {DB CORNER SPEF_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "sram_pin_slew: $name is not set" }
}
set db [file normalize $::env(DB)]
set corner $::env(CORNER)
if {$corner ni $corners} { error "sram_pin_slew: $corner is none of the corners $corners" }
set limit [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : 0.5}]

# SESSION
read_views $corner
read_db $db
set clock_tree_built 1
read_constraints
set spef [file join $::env(SPEF_DIR) $corner.spef]
if {![file exists $spef]} { error "sram_pin_slew: no SPEF $spef" }
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# ADDRESS AND MASK PINS
set pins {}
dict for {wrapper inst} [find_srams] {
  foreach iterm [$inst getITerms] {
    set terminal [[$iterm getMTerm] getName]
    if {![regexp {^(addr0|addr1|wmask0)\[} $terminal]} continue
    if {[$iterm getNet] eq "NULL"} { error "sram_pin_slew: [$inst getName]/$terminal is not connected" }
    lappend pins [list "[$inst getName]/$terminal" $wrapper]
  }
}
if {[llength $pins] != 8 * (9 + 9 + 4)} { error "sram_pin_slew: found [llength $pins] address and mask pins, not 176" }

set worst {}
set over {}
foreach item $pins {
  lassign $item name wrapper
  set slew [get_property [get_pins $name] slew_max]
  if {![string is double -strict $slew]} { error "sram_pin_slew: no slew at $name" }
  if {$worst eq "" || $slew > [lindex $worst 1]} { set worst [list $name $slew] }
  if {$slew > $limit} { lappend over [format "%s %.3f" $name $slew] }
}

# RESULT
set lines [list "SRAM address and mask pin slew at $corner on $db" "parasitics: $spef" \
  [format "pins: %d; worst %.3f ns at %s; limit %.3f ns" [llength $pins] [lindex $worst 1] [lindex $worst 0] $limit]]
foreach item [lsort -real -decreasing -index 1 $over] { lappend lines "FAIL $item" }
lappend lines [expr {[llength $over] ? "SRAM PIN SLEW FAIL ([llength $over]) $corner" : "SRAM PIN SLEW PASS $corner"}]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : [file join [file dirname $db] reports]}]
file mkdir $reports
set channel [open $reports/sram_pin_slew_$corner.txt w]
foreach line $lines { puts $line; puts $channel $line }
close $channel
if {[llength $over]} { exit 1 }
