source [file join [file dirname [info script]] settings.tcl]
package require json
yosys -import

set channel [open $design_json]
set design [::json::json2dict [read $channel]]
close $channel
if {[dict get $design top] ne $top} { error "design.json names top [dict get $design top], the flow builds $top" }
file mkdir $build

# SOURCES
set slow_lib [cell_lib $slow_corner]
read_liberty -lib $slow_lib
read_liberty -lib $sram_lib
set slang_args [list --top $top --keep-hierarchy]
foreach dir [expr {[dict exists $design inc] ? [dict get $design inc] : {}}] { lappend slang_args -I $root/$dir }
if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
  foreach define [dict get $design defines] { lappend slang_args -D $define }
}
foreach path [dict get $design files] { lappend slang_args $root/$path }
read_slang {*}$slang_args
hierarchy -check -top $top

# REGISTER ARRAYS
# Register arrays are mapped to flops word by word before synth. Its memory passes would first widen
# an array and name the flops after the wider words (e_q[0][48] for e_q[2][0]), which the comparison
# with the RTL then pairs with the wrong registers.
memory_collect
memory_map

# GENERIC SYNTHESIS, ONE MODULE AT A TIME
# Hierarchy stays until mapping is done, so equal registers of different lanes are never merged
# into one flop that would have to serve the whole die.
# Adders get a Kogge-Stone carry tree: the ripple chain of a 21-bit lane sum took 11 ns at ss.
# State machines keep their RTL encoding. Recoding the AXI state to one-hot left two bits of the old
# register without names, beside new bits that took the old names.
# Register bits are kept apart from here on. Word reduction would drop a register bit that is a
# sign copy of the bit below it (exp2_q[9] of the float adders, -127 to 128 in ten bits), and the
# merge pass would then fold the two flops into one: the netlist loses a register that the RTL
# has, and the register comparison with the RTL cannot pair what it feeds. The coarse steps of
# synth are therefore run here one by one, with the flops marked keep once enables and constant
# bits are settled, and word reduction run on all other cells. The mark goes after synth, so
# flops left unread are still removed.
set synth_args [list -top $top -booth -noabc -nofsm -extra-map +/choices/kogge-stone.v]
synth {*}$synth_args -run begin:coarse
yosys proc
yosys check
yosys opt_expr
yosys opt_clean
yosys check
yosys opt -nodffe -nosdff
yosys opt
yosys setattr -set keep 1 {t:$*dff*}
yosys wreduce {t:$*dff*} %n
yosys peepopt
yosys opt_clean
yosys booth
yosys alumacc
yosys share
yosys opt
yosys memory -nomap
yosys opt_clean
synth {*}$synth_args -run fine:
setattr -unset keep {t:$*dff*} {t:$_*DFF*_}
opt_clean -purge

# CLOCK GATES FOR ENABLE REGISTERS
# clockgate can only tie the test pin, so each inferred gate is marked and its pin is moved to the
# design's test enable net once the netlist is flat.
select -set instantiated_gates t:$clock_gate_cell
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min_flops
setattr -set inferred_clock_gate 1 t:$clock_gate_cell @instantiated_gates %d
select -clear

# REGISTER NAMES
splitnets
yosys rename -wire -move-to-cell t:*DFF*

# MAPPING
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt_clean

set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $channel "set_load 0.005"
close $channel
abc -script $root/flow/abc_delay.script -liberty $slow_lib {*}$dont_use_args -D $synth_period_ps -constr $constraints
opt_clean -purge
tee -q -o $build/synth_stat.txt stat -liberty $slow_lib -liberty $sram_lib

# FLAT NETLIST
flatten
yosys cd $top
if {[llength [tee -q -s result.string select -list w:$test_enable_net]] != 1} {
  error "the design has no net $test_enable_net for the clock gates' test pin"
}
set inferred [split [string trim [tee -q -s result.string select -list t:$clock_gate_cell a:inferred_clock_gate]] "\n"]
foreach cell $inferred {
  connect -port [lindex [split $cell /] end] SCE $test_enable_net
}
yosys cd ..
setundef -zero
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
splitnets
opt_clean -purge
check -assert -mapped

# CELL COUNT BY UNIT
tee -q -o $build/synth_cells.txt select -list $top/t:*
set count [dict create]
foreach cell [split [string trim [tee -q -s result.string select -list $top/t:*]] "\n"] {
  set name [string range $cell [string length $top/] end]
  regsub {^\$flatten\\?} $name {} name
  set unit [expr {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> found] ? $found : "top"}]
  dict incr count $unit
}
set channel [open $build/synth_units.txt w]
puts $channel [format "%-14s %8s" unit cells]
set total 0
foreach unit [lsort [dict keys $count]] {
  puts $channel [format "%-14s %8d" $unit [dict get $count $unit]]
  incr total [dict get $count $unit]
}
puts $channel [format "%-14s %8d" total $total]
puts $channel "inferred clock gates: [llength $inferred]"
close $channel

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
