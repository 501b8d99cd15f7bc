source [file join [file dirname [info script]] .. flow session.tcl]
set_thread_count 4

foreach name {DB CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "clock_arrival: $name is not set" }
}
set db [file normalize $::env(DB)]
set corner $::env(CORNER)
if {$corner ni $corners} { error "clock_arrival: $corner is none of the corners $corners" }

# SESSION
# One corner per session, since the timer mixes latencies of several loaded corners.
read_views $corner
read_db $db
set clock_tree_built 1                     ;# the constraints then propagate the clocks
read_constraints
# Parasitics: the extracted SPEF of the corner when SPEF_DIR names a folder of them (the sign-off
# command's parasitics of a routed database), estimates from placement otherwise.
if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
  set spef [file join $::env(SPEF_DIR) $corner.spef]
  if {![file exists $spef]} { error "clock_arrival: no SPEF $spef" }
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  puts "parasitics: $spef"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimates"
}
set block [ord::get_db_block]
set clock_names {core_clk axi_clk}

set failures 0
set lines {}
proc judge {item passed detail} {
  lappend ::lines [format "%-4s %-26s %s" [expr {$passed ? "ok" : "FAIL"}] $item $detail]
  if {!$passed} { incr ::failures }
}
proc ns {value} { return [format %.3f $value] }

# Early and late arrival of the active clock edge at a pin, less the edge time, in ns. The list is
# empty when the timer gives no finite figure.
proc latency {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} { return {} }
  set clock [lindex $clocks 0]
  set edge [expr {[get_name $pin] eq "CLK_N" ? "fall" : "rise"}]
  set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e6} { return {} }
  }
  return [list [get_name $clock] [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
}

proc sta_pin {inst terminal} {
  return [get_pins -quiet "[$inst getName]/$terminal"]
}

proc clean {name} { return [string map {\\ {}} $name] }

# CLOCK NETWORK
# Nets from each clock port through buffers, inverters and clock gates, with the cell that drives
# each one, so that a sink's path to its port can be followed back.
set parent [dict create]
set buffers [dict create]
foreach clock_name $clock_names {
  set bterm [$block findBTerm $clock_name]
  if {$bterm eq "NULL"} { error "clock_arrival: no port $clock_name" }
  set root_net [$bterm getNet]
  dict set parent $root_net {}
  dict set buffers $clock_name 0
  set work [list $root_net]
  while {[llength $work]} {
    set work [lassign $work net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [is_register $inst]} continue
      if {[regexp {__(clk)?(buf|inv|dlybuf)} [[$inst getMaster] getName]]} { dict incr buffers $clock_name }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL" || [dict exists $parent [$output getNet]]} continue
        dict set parent [$output getNet] [list $net $output]
        lappend work [$output getNet]
      }
    }
  }
}

# Nets from a sink's net back to its clock port
proc ancestry {net} {
  set chain {}
  while {$net ne ""} {
    if {![dict exists $::parent $net]} { return {} }
    lappend chain $net
    set net [lindex [dict get $::parent $net] 0]
  }
  return $chain
}

# The common path pessimism of two sinks is the late less the early arrival at the last pin that
# both clock paths share. The smaller of the rise and fall figures is taken.
proc common_credit {net_a net_b} {
  set chain_b [ancestry $net_b]
  foreach net [ancestry $net_a] {
    if {$net ni $chain_b} continue
    set driver [lindex [dict get $::parent $net] 1]
    if {$driver eq ""} { return [list [[lindex [$net getBTerms] 0] getName] 0.0] }
    set pin [sta_pin [$driver getInst] [[$driver getMTerm] getName]]
    set credit {}
    foreach edge {rise fall} {
      set spread [expr {[get_property $pin arrival_max_$edge] - [get_property $pin arrival_min_$edge]}]
      set credit [expr {$credit eq "" ? $spread : min($credit, $spread)}]
    }
    return [list [get_full_name $pin] $credit]
  }
  return {}
}

# TREE
# A clock port that reaches registers or macros with no buffer between has no tree, and its
# latencies would be the wire alone.
foreach clock_name $clock_names {
  set root_net [[$block findBTerm $clock_name] getNet]
  set direct 0
  foreach iterm [$root_net getITerms] {
    # An antenna diode on the port net is no load of the tree.
    if {![regexp {__(clk)?(buf|inv)|__diode_} [[[$iterm getInst] getMaster] getName]]} { incr direct }
  }
  judge tree/$clock_name [expr {$direct == 0 && [dict get $buffers $clock_name] > 0}] \
    "[dict get $buffers $clock_name] buffers and inverters in the tree, $direct pins on the port net other than a buffer"
}

# FLIP-FLOPS
set flops [dict create]
set unread {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set found [latency $pin]
  if {$found eq ""} { lappend unread [get_full_name $pin]; continue }
  lassign $found clock early late
  dict set flops $clock [clean [get_full_name [$pin instance]]] [list $early $late]
}
judge flop_latencies [expr {![llength $unread]}] "[llength $unread] flip-flop clock pins without a single clock and a finite arrival [lrange $unread 0 3]"

# PORT REGISTERS
set port_registers [dict create]
set unused {}
set deep {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
  set name [$bterm getName]
  set matched 0
  foreach pattern $port_register_ports { if {[string match $pattern $name]} { set matched 1 } }
  if {!$matched} continue
  if {![llength [[$bterm getNet] getITerms]]} {
    lappend unused $name
    continue
  }
  set registers [registers_at_port $bterm 2]
  if {![llength $registers]} { lappend deep $name }
  foreach inst $registers { dict set port_registers [clean [$inst getName]] $name }
}

# SRAM CLOCK PINS
set srams [find_srams]
set sram_pins [dict create]
set missing {}
dict for {wrapper inst} $srams {
  foreach terminal {clk0 clk1} {
    set pin [sta_pin $inst $terminal]
    set found [expr {[llength $pin] ? [latency $pin] : ""}]
    if {$found eq ""} { lappend missing $wrapper/$terminal; continue }
    dict set sram_pins [lindex $found 0] $wrapper/$terminal [lrange $found 1 2]
  }
}
judge sram_pins [expr {![llength $missing]}] "[expr {16 - [llength $missing]}] of 16 clock pins clocked with a finite arrival [lrange $missing 0 3]"

# INSERTION DELAY AND SPREAD
# Each pin's latency is taken midway between its early and late arrival, and the spread is the
# largest distance of a pin from the mean over every flip-flop of its clock.
proc statistics {pins} {
  set values [lmap {name times} $pins { expr {([lindex $times 0] + [lindex $times 1]) / 2} }]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
proc farthest {pins mean} {
  set worst {0.0 none}
  dict for {name times} $pins {
    set off [expr {abs(([lindex $times 0] + [lindex $times 1]) / 2 - $mean)}]
    if {$off > [lindex $worst 0]} { set worst [list $off $name] }
  }
  return $worst
}

set table [list [format "%-9s %-16s %6s %8s %8s %8s %8s %9s %7s" clock set pins min mean max skew "off mean" limit]]
foreach clock_name $clock_names {
  if {![dict exists $flops $clock_name]} {
    judge flops/$clock_name 0 "no flip-flop is clocked by $clock_name"
    continue
  }
  set period [get_property [get_clocks $clock_name] period]
  set limit [expr {max(0.03 * $period, 0.5)}]
  set all [dict get $flops $clock_name]
  lassign [statistics $all] low mean high
  lappend table [format "%-9s %-16s %6d %8s %8s %8s %8s %9s %7s" $clock_name "all flip-flops" [dict size $all] [ns $low] [ns $mean] [ns $high] [ns [expr {$high - $low}]] "" ""]

  set at_ports [dict filter $all script {name times} { dict exists $port_registers $name }]
  set sram_set [expr {[dict exists $sram_pins $clock_name] ? [dict get $sram_pins $clock_name] : {}}]
  foreach {label set} [list "port registers" $at_ports "SRAM clk0, clk1" $sram_set] {
    if {![dict size $set]} {
      if {$label eq "port registers"} { judge port_registers/$clock_name 0 "no port register is clocked by $clock_name" }
      continue
    }
    lassign [statistics $set] set_low set_mean set_high
    lassign [farthest $set $mean] off pin
    lappend table [format "%-9s %-16s %6d %8s %8s %8s %8s %9s %7s" $clock_name $label [dict size $set] \
      [ns $set_low] [ns $set_mean] [ns $set_high] [ns [expr {$set_high - $set_low}]] [ns $off] [ns $limit]]
    set detail "worst $pin, [ns $off] ns from the mean [ns $mean], limit [ns $limit] (3% of [ns $period] or 0.5 ns)"
    # A macro pin is held to its own capture registers below, and its distance from the mean is
    # given for the record.
    if {$label eq "port registers"} {
      judge "spread/$clock_name/port" [expr {$off <= $limit}] $detail
    } else {
      lappend lines [format "%-4s %-26s %s" note "spread/$clock_name/SRAM" $detail]
    }
  }
}
set unclocked [dict filter $port_registers script {name port} {
  expr {![dict exists $flops core_clk $name] && ![dict exists $flops axi_clk $name]}
}]
lappend lines [format "%-4s %-26s %s" note unused_ports "[llength $unused] ports reach no cell: $unused"]
lappend lines [format "%-4s %-26s %s" note deep_ports "[llength $deep] ports reach no register within two cells of logic: $deep"]
judge port_registers_clocked [expr {![dict size $unclocked]}] "[dict size $unclocked] port registers on neither clock [lrange [dict keys $unclocked] 0 3]"

# READ CAPTURE
# Read data leaves dout shortly after the macro's next rising clock edge, which the timer does not
# model, so each capture register must take its clock edge before the macro's does. Its late
# arrival against the macro's early arrival, less the common path pessimism, must exceed the
# register's hold time plus the hold uncertainty. Any buffer delay on the data is left as margin.
set sdc [open $root/constraints/${top}_func.sdc]
set hold_uncertainty [regexp -all -inline {set_clock_uncertainty -hold (\S+)} [read $sdc]]
close $sdc
if {[llength $hold_uncertainty] != 2 || ![string is double -strict [lindex $hold_uncertainty 1]]} {
  error "clock_arrival: no single hold uncertainty in the constraints"
}
set hold_uncertainty [lindex $hold_uncertainty 1]

proc capture_registers {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} continue
    if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} { lappend found $inst; continue }
    # Repair buffers long read nets with clkbuf cells as well as buf cells, in chains of up to a
    # dozen repeaters where a read net crosses a macro row.
    if {$depth < 16 && [regexp {__(clk)?(buf|dlygate)} [[$inst getMaster] getName]]} {
      set found [concat $found [capture_registers [[$inst findITerm X] getNet] [expr {$depth + 1}]]]
    }
  }
  return $found
}

proc hold_time {inst} {
  set pin [sta_pin $inst D]
  set hold {}
  foreach transition {-rise_to -fall_to} {
    foreach end [find_timing_paths -to $pin -path_delay min $transition $pin] {
      set margin [sta::time_sta_ui [$end margin]]
      set hold [expr {$hold eq "" ? $margin : max($hold, $margin)}]
    }
  }
  return $hold
}

set capture_table [list [format "%-8s %-5s %4s %-30s %8s %8s %8s %7s %7s %7s %8s" \
  SRAM port regs "worst register" "clk early" "reg late" "margin" crpr hold "d" "s + hold"]]
dict for {wrapper sram} $srams {
  foreach port {1 0} {
    set clock_pin [sta_pin $sram clk$port]
    set macro [latency $clock_pin]
    if {$macro eq ""} { judge capture/$wrapper/dout$port 0 "clk$port has no finite arrival"; continue }
    lassign [lrange $macro 1 2] macro_early macro_late
    set macro_net [[$sram findITerm clk$port] getNet]
    set registers {}
    set missing {}
    for {set bit 0} {$bit < 32} {incr bit} {
      set iterm [$sram findITerm "dout$port\[$bit\]"]
      set found [expr {[$iterm getNet] eq "NULL" ? {} : [capture_registers [$iterm getNet]]}]
      if {![llength $found]} { lappend missing $bit }
      set registers [concat $registers $found]
    }
    if {[llength $missing]} {
      judge capture/$wrapper/dout$port 0 "no capture register on bits $missing"
      continue
    }
    set worst {}
    set unread {}
    set capture_sum 0.0
    foreach inst [by_name $registers] {
      set register [latency [sta_pin $inst CLK]]
      set hold [hold_time $inst]
      set credit [common_credit [[$inst findITerm CLK] getNet] $macro_net]
      if {$register eq "" || $hold eq "" || $credit eq ""} { lappend unread [$inst getName]; continue }
      lassign [lrange $register 1 2] register_early register_late
      set capture_sum [expr {$capture_sum + ($register_early + $register_late) / 2}]
      set crpr [lindex $credit 1]
      set margin [expr {$macro_early - $register_late + $crpr - $hold - $hold_uncertainty}]
      set difference [expr {($macro_early + $macro_late) / 2 - ($register_early + $register_late) / 2}]
      set skew [expr {($register_late - $register_early) / 2 + ($macro_late - $macro_early) / 2 - $crpr + $hold_uncertainty}]
      if {$worst eq "" || $margin < [lindex $worst 0]} {
        set worst [list $margin [clean [$inst getName]] $register_late $crpr $hold $difference [expr {$skew + $hold}]]
      }
    }
    if {[llength $unread]} {
      judge capture/$wrapper/dout$port 0 "no clock arrival, hold time or common clock pin for [lrange $unread 0 3]"
      continue
    }
    lassign $worst margin name register_late crpr hold difference needed
    lappend capture_table [format "%-8s %-5s %4d %-30s %8s %8s %8s %7s %7s %7s %8s" $wrapper dout$port \
      [llength [lsort -unique $registers]] $name [ns $macro_early] [ns $register_late] [ns $margin] [ns $crpr] [ns $hold] [ns $difference] [ns $needed]]
    judge capture/$wrapper/dout$port [expr {$margin > 0}] "worst $name, margin [ns $margin] ns"

    # BALANCE
    # The macro pin follows its capture registers' mean arrival, by no more than the port limit.
    set balance [expr {($macro_early + $macro_late) / 2 - $capture_sum / [llength [lsort -unique $registers]]}]
    set balance_limit [expr {max(0.03 * [get_property [get_clocks core_clk] period], 0.5)}]
    judge balance/$wrapper/clk$port [expr {$balance > 0 && $balance <= $balance_limit}] \
      "clk$port [ns $balance] ns after the mean of its [llength [lsort -unique $registers]] capture registers, within 0 to [ns $balance_limit]"
  }
}

# RESULT
set report [list "clock arrival at $corner on $db" \
  "propagated clocks, wire parasitics estimated from placement, derates of the functional constraints" \
  "latency is the clock edge's arrival at the pin, midway between early and late; limit is 3% of the period or 0.5 ns, the larger" \
  "" {*}$table "" \
  "read capture, for each register that loads dout directly or through buffers:" \
  "  d = mid(clk) - mid(reg), s = (late(reg) - early(reg)) / 2 + (late(clk) - early(clk)) / 2 - crpr + $hold_uncertainty" \
  "  required: d > s + hold, that is margin = early(clk) - late(reg) + crpr - hold - $hold_uncertainty > 0" \
  "  crpr is the late less early arrival at the last clock pin shared by register and macro; hold is the larger of the rise and fall library figures" \
  "" {*}$capture_table "" {*}$lines]
set verdict [expr {$failures ? "CLOCK ARRIVAL FAIL ($failures) $corner" : "CLOCK ARRIVAL PASS $corner"}]
lappend report $verdict
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : [file join [file dirname $db] reports]}]
file mkdir $reports
set channel [open $reports/clock_arrival_$corner.txt w]
foreach line $report { puts $line; puts $channel $line }
close $channel
if {$failures} { exit 1 }
