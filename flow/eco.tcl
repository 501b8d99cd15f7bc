source [file join [file dirname [info script]] session.tcl]
set clock_tree_built 1
open_stage route [list $slow_corner $fast_corner]
# Shift paths are repaired with the functional ones, so scan_en is left free.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set block [ord::get_db_block]
file mkdir $build/reports $build/eco

# ECO_REPAIR=0 leaves the repair out, so that the routed database is judged as it was routed.
if {[info exists ::env(ECO_REPAIR)] && !$::env(ECO_REPAIR)} {
  save_stage final
  write_def $build/final.def
  write_verilog $build/final.v
  exit
}

# EXTRACTION
# Each corner is extracted in a session of its own from a database on disk, because extraction
# drops the router's patches from the database it runs on. The SPEF of both corners is then read
# into this session.
set rules_dir $pdk/libs.tech/openlane
proc extract {db tag} {
  foreach {corner rules} [list $::slow_corner max $::fast_corner min] {
    set spef $::build/eco/${tag}_$corner.spef
    set script $::build/eco/extract_${tag}_$corner.tcl
    set channel [open $script w]
    puts $channel "read_db $db"
    puts $channel "define_process_corner -ext_model_index 0 X"
    puts $channel "extract_parasitics -ext_model_file $::rules_dir/rules.openrcx.sky130A.$rules.calibre"
    puts $channel "write_spef $spef.tmp"
    puts $channel "file rename -force $spef.tmp $spef"
    close $channel
    exec openroad -no_init -exit -threads $::threads $script > $::build/eco/extract_${tag}_$corner.log 2>@1
    read_spef -corner $corner $spef
  }
}

proc report_state {title} {
  puts "$title, on extracted parasitics:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# SNAPSHOT
# Cells and connections as routed, to find afterwards what the repairs touched.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
}
proc snapshot {} {
  set ::cells [dict create]
  foreach inst [$::block getInsts] {
    dict set ::cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set ::connections [dict create]
  foreach net [$::block getNets] { dict set ::connections [$net getName] [net_pins $net] }
}

# HOLD MEND
# repair_timing -hold can leave a few endpoints (RSZ-0064). In closure 4's global routing stage it
# left u_regs.acc_wdata[28] at -0.562 ns at ss: a direct wire from an axi_clk register, whose tree
# is aligned to the mean arrival of core_clk, to a core_clk register on a gated branch 1.3 ns later
# than that leaf. Each endpoint still short of hold gets a delay cell at its pin, while its setup
# slack has room for one, a round at a time.
proc hold_endpoints {} {
  set names {}
  foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  return [lsort -unique $names]
}
proc mend_hold {tag} {
  set mended 0
  for {set round 0} {$round < 4} {incr round} {
    set names [hold_endpoints]
    if {![llength $names]} break
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} { puts "hold mend: $name is a port, left"; continue }
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup] || $setup < 1.0} { puts "hold mend: $name left, setup slack $setup"; continue }
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [microns $x] [microns $y]] -buffer_name ${tag}_hold_mend_$mended -net_name ${tag}_hold_mend_$mended
      incr mended
    }
  }
  puts "hold mend: $mended delay cells, [llength [hold_endpoints]] endpoints still short of hold"
}

# SLEW MEND
# repair_design leaves two kinds of slew and capacitance violators on the extraction. Nets held at
# a constant by a tie cell (closure 5: clkbuf_1 and buf_1 behind a conb_1 and an inverter, driving
# 10 to 17 pins at 1.2 to 1.4 ns) carry no timing, and the resizer skips them; a few long nets stay
# over the limit after its repair on estimated wires. Each driver of a net still over a limit on the
# sign-off limits takes the next drive strength of its family, up to three steps, clock nets aside.
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return [lsort -unique $pins]
}
# Signal nets with a pin over a limit, by name; ports and clock and supply nets aside.
proc limit_violator_nets {} {
  set nets [dict create]
  foreach name [limit_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] in {CLOCK POWER GROUND}} continue
    dict set nets [$db_net getName] $db_net
  }
  return $nets
}
proc mend_slew {tag} {
  set sized 0
  for {set step 0} {$step < 3} {incr step} {
    set drivers [dict create]
    dict for {net_name db_net} [limit_violator_nets] {
      foreach iterm [$db_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set output [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$output ne "" && [llength [get_property $output clocks]]} continue
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
    set changed 0
    dict for {name inst} $drivers {
      if {[[$inst getMaster] isBlock] || ![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> family size]} continue
      foreach candidate {2 4 6 8 12 16} {
        if {$candidate <= $size} continue
        set master [[ord::get_db] findMaster $family$candidate]
        if {$master eq "NULL"} continue
        set usable 1
        foreach pattern $::dont_use { if {[string match $pattern [$master getName]]} { set usable 0 } }
        if {!$usable} continue
        $inst swapMaster $master
        incr sized
        incr changed
        break
      }
    }
    if {!$changed} break
  }
  puts "slew mend $tag: $sized size steps, [llength [limit_violators]] pins still over a limit"
}

# Long nets that no drive strength clears (a wire buffer or flop at its largest size, 1.2 to 1.6 ns
# at ss on closure 6's first ECO) get a buffer halfway between the driver and the centre of their
# loads, which quarters the wire's RC on each side. The resizer does not buffer routed nets.
# A macro load counts at its pin. A halfway point inside a macro goes to the nearer of its side
# faces when driver and loads lie beyond opposite faces, since the wire runs round the macro: in
# closure 11's revision B the buffers of u_cov3's din0 nets, whose drivers sat north of the macro
# and whose pins face south, were legalized onto the north face and each still drove about 1 mm
# round the macro (1.12 ns of slew at ss, against 1.0).
proc detour_point {x y from_y to_y} {
  set halo [expr {$::macro_halo + 2.0}]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[microns [$box xMin]] - $halo}]
    set x1 [expr {[microns [$box xMax]] + $halo}]
    set y0 [expr {[microns [$box yMin]] - $halo}]
    set y1 [expr {[microns [$box yMax]] + $halo}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    if {min($from_y, $to_y) <= $y0 + 2 * $halo && max($from_y, $to_y) >= $y1 - 2 * $halo} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
    } else {
      lassign [outside_macros $x $y] x y
    }
  }
  return [list $x $y]
}

proc split_long_nets {tag} {
  set split 0
  dict for {name db_net} [limit_violator_nets] {
    if {[llength [$db_net getBTerms]]} continue
    set driver ""
    set loads {}
    set x 0.0
    set y 0.0
    foreach iterm [$db_net getITerms] {
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        set inst_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set inst_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {[$iterm isOutputSignal]} {
        set driver [list $inst_x $inst_y]
        set output [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$output ne "" && [llength [get_property $output clocks]]} { set driver "" ; break }
      } else {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
      }
    }
    if {$driver eq "" || ![llength $loads]} continue
    set load_y [expr {$y / [llength $loads]}]
    set x [expr {([lindex $driver 0] + $x / [llength $loads]) / 2}]
    set y [expr {([lindex $driver 1] + $load_y) / 2}]
    lassign [detour_point [microns $x] [microns $y] [microns [lindex $driver 1]] [microns $load_y]] x y
    set x [dbu $x]
    set y [dbu $y]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets $name] -load_pins [get_pins $loads] \
      -location [list [microns $x] [microns $y]] -buffer_name ${tag}_split_$split -net_name ${tag}_split_$split
    incr split
  }
  puts "long nets split $tag: $split buffers, [llength [limit_violators]] pins still over a limit on this session's view"
}

# CLOCK PIN SLEW
# The capture delay buffers of the clock tree stage are clkbuf_4 at the centre of their registers,
# and on closure 6's sign-off of revision A 19 register clock pins were at up to 169.5 ps of slew
# at tt against 150 (u_memport3.coef_rdata_q[3], 10 registers over 175 um on capture_delay_110995).
# The clock buffer driving a register clock pin over 0.19 ns at ss (about 0.13 ns at tt) takes the
# next size, up to clkbuf_16. A pin whose driver can't grow gets a clkbuf_4 beside it: in closure
# 10's revision B the port-skew step had moved u_core_rst.sync_q[0] onto the far end of a clkbuf_16
# tree net, and sign-off read 177 ps there at tt.
proc mend_clock_slew {tag} {
  set drivers [dict create]
  set slow_pins [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    # The macros' clock pins are left to their Liberty limit (0.5 ns): the sign-off command's
    # clock-pin slew bar counts the registers' pins only (11,579 of 11,595 clock pins in closure 7).
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0.19} continue
    set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
        dict lappend slow_pins [[$iterm getInst] getName] [get_full_name $pin]
      }
    }
  }
  set sized 0
  set buffered 0
  set left {}
  set next_size {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {[dict exists $next_size $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
      incr sized
      continue
    }
    if {![string match *__clkbuf_* $master]} {
      lappend left "$name ($master)"
      continue
    }
    foreach pin_name [lsort [dict get $slow_pins $name]] {
      set pin [get_pins $pin_name]
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      set buffer eco_clock_slew_${tag}_$buffered
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [microns $x] [microns $y]] -buffer_name $buffer -net_name ${buffer}_net
      incr buffered
    }
  }
  puts "clock pin slew $tag: [dict size $drivers] drivers of clock pins over 0.19 ns at ss, $sized sized up,\
    $buffered pins buffered; left: [lrange $left 0 5]"
}

# SRAM OUTPUT LOADS
# The macro's read data pins allow 27.56 fF, and the sign-off extraction of closure 6's revision A
# found u_coef0 dout0[8] at 27.58 fF where this stage's own extraction had it under the limit. A
# read data net over 90% of the limit gets a buf_8 at the pin, which then drives all its loads.
set sram_output_limit 0.02756
proc buffer_sram_outputs {tag} {
  set buffered 0
  dict for {wrapper sram} [find_srams] {
    foreach iterm [$sram getITerms] {
      if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      sta::redirect_string_begin
      report_net -digits 5 [$net getName]
      set text [sta::redirect_string_end]
      if {![regexp {Total capacitance: ([\d.]+)(?:-([\d.]+))?} $text -> low high]} {
        error "no capacitance for [$net getName]"
      }
      set load [expr {$high eq "" ? $low : $high}]
      if {$load <= 0.9 * $::sram_output_limit} continue
      set loads {}
      foreach other [$net getITerms] {
        if {$other ne $iterm && [$other isInputSignal]} { lappend loads "[[$other getInst] getName]/[[$other getMTerm] getName]" }
      }
      if {![llength $loads]} continue
      set box [$iterm getBBox]
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets [$net getName]] -load_pins [get_pins $loads] \
        -location [list [microns [$box xMin]] [microns [$box yMin]]] \
        -buffer_name ${tag}_sram_out_$buffered -net_name ${tag}_sram_out_$buffered
      puts [format "SRAM output %s/%s: %.2f fF, buffered" [$sram getName] [[$iterm getMTerm] getName] [expr {$load * 1000}]]
      incr buffered
    }
  }
  puts "SRAM outputs $tag: $buffered buffers"
}

# USEFUL SKEW AT SETUP ENDPOINTS
# After routing the resizer's repairs look better in its session than on the next extraction: in
# closure 6 revision B's second round reached +0.076 ns on its estimates and -0.302 ns extracted,
# on lane 0's gain multiplier, whose gated branch arrives 1.04 ns before the coefficient capture
# register that launches the path. A register still short of setup gets clkbuf_2 cells ahead of
# its own clock pin, about 0.2 ns at ss each and at most two, where the paths it launches and the
# hold of its own input have room for the delay and a 0.2 ns margin.
proc skew_endpoints {tag} {
  set delayed 0
  # Endpoints and slacks are read first: a path object does not survive a change of the netlist.
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  foreach item $endpoints {
    lassign $item name slack
    set pin [get_pins $name]
    if {![regexp {^(.*)/D$} $name -> register]} { puts "useful skew: $name is no register input, left"; continue }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![is_register $inst]} { puts "useful skew: $name is no register input, left"; continue }
    set cells [expr {min(2, int(ceil(-$slack / 0.18)))}]
    set launch [get_property [get_pins "$register/Q"] slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $launch] || ![string is double -strict $hold] ||
        $launch < 0.2 * $cells + 0.2 || $hold < 0.2 * $cells + 0.2} {
      puts [format "useful skew: %s left (setup %.3f, launched paths %s, hold %s)" $register $slack $launch $hold]
      continue
    }
    lassign [$inst getLocation] x y
    for {set cell 0} {$cell < $cells} {incr cell} {
      set clock_pin [get_pins "$register/CLK"]
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
        -location [list [microns $x] [microns $y]] -buffer_name ${tag}_skew_$delayed -net_name ${tag}_skew_$delayed
      incr delayed
    }
    puts [format "useful skew: %s setup %.3f, %d clkbuf_2 ahead of its clock pin" $register $slack $cells]
  }
  puts "useful skew $tag: $delayed delay cells on [llength $endpoints] endpoints short of setup"
}

# PORT REGISTER CLOCKS
# Port skew is judged on the registers that the functional mode times from an input port or into an
# output port, through any logic, against the mean arrival at ss of their clock's port registers. In closure 10's first build the
# last flop of scan chain 6, u_engine.wb_addr[0], stood 0.59 ns after that mean, behind a clone
# whose tree had a level more than the others'. A port register more than 0.4 ns after the mean
# moves its clock pin up its own branch, one buffer at a time, until it is within 0.4 ns; gates and
# the planned tree's inverters end the climb. The hold repair that follows pads any path it
# shortens. In closure 11 the step still judged registers within two cells of a port, 280 of both
# clocks against one mean, and sign-off found u_engine.e_q[6][3] 0.510 ns after the mean of its 200
# core_clk port registers.
proc timed_port_registers {} {
  set registers [dict create]
  set_case_analysis 0 [get_ports scan_en]
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} continue
    set inst [sta::sta_to_db_inst [[[$end target_clk_path] pin] instance]]
    if {[is_register $inst]} { dict set registers [$inst getName] $inst }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[is_register $inst]} { dict set registers [$inst getName] $inst }
  }
  unset_case_analysis [get_ports scan_en]
  return $registers
}

proc mend_port_skew {tag} {
  set registers [timed_port_registers]
  set arrivals [dict create]
  set sums [dict create]
  set counts [dict create]
  foreach name [lsort [dict keys $registers]] {
    set clock_pin [get_pins "$name/CLK"]
    set clock [join [lmap item [get_property $clock_pin clocks] { get_name $item }] ,]
    set late [late_arrival $clock_pin]
    dict set arrivals $name [list $clock $late]
    dict incr counts $clock
    dict set sums $clock [expr {([dict exists $sums $clock] ? [dict get $sums $clock] : 0.0) + $late}]
  }
  set moved 0
  dict for {name item} $arrivals {
    lassign $item clock late
    set mean [expr {[dict get $sums $clock] / [dict get $counts $clock]}]
    if {$late <= $mean + 0.4} continue
    set clock_pin [[dict get $registers $name] findITerm CLK]
    set steps 0
    # The new arrival is taken at the input of the buffer passed over, since the moved pin has no
    # parasitics until the round's extraction.
    while {$late > $mean + 0.4 && $steps < 4} {
      set driver ""
      foreach iterm [[$clock_pin getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq "" || ![string match *__clkbuf_* [[$driver getMaster] getName]]} break
      set late [late_arrival [get_pins "[$driver getName]/A"]]
      set upper [[$driver findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $upper
      incr steps
    }
    puts [format "port skew: %s %.3f ns after the mean of %d %s port registers at ss, %d levels up, now %.3f" $name \
      [expr {[lindex [dict get $arrivals $name] 1] - $mean}] [dict get $counts $clock] $clock $steps [expr {$late - $mean}]]
    incr moved
  }
  puts "port skew $tag: $moved registers moved up their branch"
}

# READ ADDRESS DRIVERS
# A hold buffer that the repairs put on a read address or csb1 net drives the macro pin in place
# of the anchored register, often from further than the 40 ps transition allows (hold12657 at
# 33.7 um in closure 4). Such a driver is moved to the pin, just outside the macro's halo.
set address_targets {}
set address_drivers [dict create]
proc move_address_drivers {} {
  set moved_drivers 0
  foreach sram [dict values [find_srams]] {
    foreach iterm [$sram getITerms] {
      if {![regexp {^(addr1\[\d+\]|csb1)$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set pin [$iterm getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      foreach other [[$iterm getNet] getITerms] {
        if {![$other isOutputSignal]} continue
        set driver [$other getInst]
        dict set ::address_drivers [$driver getName] 1
        set box [$driver getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($x - $pin_x) + abs($y - $pin_y) <= [dbu $::address_reach]} continue
        lassign [beside_pin $sram $iterm $driver] x y
        $driver setLocation [dbu $x] [dbu $y]
        lappend ::address_targets [list $driver $x $y]
        incr moved_drivers
      }
    }
  }
  puts "read address drivers moved to their pins: $moved_drivers"
}

# SRAM CLOCK PINS ON EXTRACTED WIRES
# The clock tree stage sets each macro clock pin sram_clock_lead after its latest capture register
# at ss on estimated wires; on closure 5's routed layouts some pins had lost all of it (revision B,
# u_coef2 dout0). On the extraction, a pin short of the lead gets clkbuf_2 delay cells at the pin,
# one a round, while its late edge stays within 0.50 ns of its capture registers' mean late edge;
# a clkbuf_2 there adds about 0.21 ns at ss (closure 5). A pin more than 0.52 ns after the mean
# loses the delay cell next to it where the lead allows (revision A of closure 5: u_cov3 clk1,
# 0.573 ns late edge to late edge, 0.546 ns mid-point to mid-point in the read-capture rule,
# whose limit is 0.5 ns). Capture registers are found from dout through buffers and delay
# cells, as hold repair may have put them there.
proc capture_registers {sram port} {
  set registers {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set work [list [[$sram findITerm dout$port\[$bit\]] getNet]]
    while {[llength $work]} {
      set work [lassign $work net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
          lappend registers $inst
        } elseif {[regexp {__(clk)?(buf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
          lappend work [[$inst findITerm X] getNet]
        }
      }
    }
  }
  return [by_name $registers]
}
proc late_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} { error "no clock arrival at [get_full_name $pin]" }
  return $late
}
proc sram_clock_state {sram port registers} {
  set arrivals [lmap register $registers { late_arrival [get_pins "[$register getName]/CLK"] }]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set pin_late [late_arrival [get_pins "[$sram getName]/clk$port"]]
  set line [format "%-24s %.3f ns at ss, capture registers up to %.3f, mean %.3f" "[$sram getName]/clk$port" $pin_late $latest $mean]
  return [list $pin_late $latest $mean $line]
}
# A delay cell is taken out by moving the pin to the cell's input net and deleting the cell:
# remove_buffers stopped in the router's incremental mode on GRT-0703 (no routing segment at the
# cell's pin). Removals come before insertions.
proc pad_sram_clocks {tag} {
  set ::clock_pins_changed [dict create]
  set ports {}
  dict for {wrapper sram} [find_srams] {
    foreach port {0 1} {
      set registers [capture_registers $sram $port]
      if {[llength $registers] < 32} { error "$wrapper dout$port reaches [llength $registers] capture registers" }
      lappend ports [list $sram $port $registers]
    }
  }
  set removed 0
  foreach item $ports {
    lassign $item sram port registers
    for {set round 0} {$round < 3} {incr round} {
      lassign [sram_clock_state $sram $port $registers] pin_late latest mean line
      if {$pin_late <= $mean + 0.52} break
      # A pin too late for the balance sheds the delay cell next to it, if the lead allows.
      set driver ""
      foreach iterm [[[$sram findITerm clk$port] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![string match *_delay_* [$driver getName]] ||
          $pin_late - 0.2 < $latest + $::sram_clock_lead - 0.1} {
        puts "$line: over the mean, kept"
        break
      }
      # The pin moves to the cell's input net, and the cell and its net go.
      set name [$driver getName]
      set output [[$driver findITerm X] getNet]
      set input [[$driver findITerm A] getNet]
      set pin [$sram findITerm clk$port]
      $pin disconnect
      $pin connect $input
      odb::dbInst_destroy $driver
      if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} { odb::dbNet_destroy $output }
      incr removed
      dict set ::clock_pins_changed "[$sram getName]/clk$port" 1
      puts "$line: delay cell $name removed"
    }
  }
  set padded 0
  foreach item $ports {
    lassign $item sram port registers
    set pin_name [$sram getName]/clk$port
    set box [[$sram findITerm clk$port] getBBox]
    set location [list [microns [$box xMin]] [microns [$box yMin]]]
    for {set round 0} {$round < 6} {incr round} {
      lassign [sram_clock_state $sram $port $registers] pin_late latest mean line
      if {$pin_late >= $latest + $::sram_clock_lead} { puts "$line: kept"; break }
      if {$pin_late + 0.21 > $mean + 0.50} { puts "$line: short of the lead, held by the mean"; break }
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -net [get_nets -of_objects [get_pins $pin_name]] \
        -location $location -buffer_name ${tag}_[string map {. _ / _} $pin_name]_delay_$round
      incr padded
      dict set ::clock_pins_changed $pin_name 1
      puts "$line: delay cell added"
    }
  }
  puts "SRAM clock pins: $removed delay cells removed, $padded added, on extracted wires"
}

# READ CAPTURE AT FF
# The lead above is judged at ss. On closure 7's sign-off parasitics the read-capture rule of the
# clock-arrival check still missed at ff on u_cov0 and u_cov1 dout1: revision A by 0.003 and
# 0.026 ns (the first with its ss lead met, the second held by the mean, 0.046 ns short of the lead
# with a clkbuf_2 step of 0.21 ns), revision B by 0.032 and 0.033 ns. The rule is therefore judged
# here as that check judges it: its script runs at ff on the database and the ff extraction of the
# round, in a session of its own, since latencies of several loaded corners mix. A port under
# capture_target of margin gets one step a round, and the next round's extraction judges it. Read
# on closure 7's revision A with the sign-off parasitics, in the chains of clkbuf_2 delay cells
# between each macro pin and its tap:
#   the cell next to the pin taken from clkbuf_2 to clkbuf_1:   0.026 ns at ss, 0.012 at ff;
#   a clkbuf_1 inserted ahead of that cell:                     0.141 to 0.146 ns at ss, 0.050 at ff;
#   a clkbuf_2 inserted there:                                  0.152 ns at ss, 0.055 at ff
#   (0.21 ns at ss on the clock tree stage's estimates, from which the 0.24 ns allowance came).
# Further up the chain a clkbuf_1 adds nothing at ff. In closure 8's first build a clkbuf_1
# inserted on revision A's u_cov1 clk1 cost 0.187 ns at ss, which passed the 0.52 ns at which
# pad_sram_clocks takes a delay cell out again, so each insertion is allowed 0.20 or 0.24 ns of
# the room that the pin has up to 0.50 ns after its capture registers' mean at ss. The swap is
# taken for a small shortfall, or where no insertion fits; it leaves the pin at about 0.25 ns of
# slew at ss, within the macro's Liberty limit of 0.5 ns.
set capture_target 0.02
proc capture_margins {db spef tag} {
  set dir $::build/eco/arrival_$tag
  file delete -force $dir
  file mkdir $dir
  file link -symbolic $dir/$::fast_corner.spef [file normalize $spef]
  set log $dir/clock_arrival.log
  # The script exits with 1 when any of its items fails; its log is read either way, and a log
  # without a verdict or without all 16 read-capture lines stops the stage.
  catch {
    exec env DB=$db CORNER=$::fast_corner SPEF_DIR=$dir REPORTS=$dir FLOW_BUILD=$::build \
      openroad -no_init -exit $::root/scripts/clock_arrival.tcl > $log 2>@1
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp -line {^CLOCK ARRIVAL (PASS|FAIL)} $text]} {
    error "read capture $tag: the clock-arrival check gave no verdict, see $log"
  }
  set margins [dict create]
  foreach {line verdict wrapper port margin} [regexp -all -inline -line \
      {^(ok|FAIL)\s+capture/(\S+)/dout([01])\s+worst \S+, margin (-?[\d.]+) ns$} $text] {
    dict set margins $wrapper $port $margin
  }
  set ports 0
  dict for {wrapper by_port} $margins { incr ports [dict size $by_port] }
  if {$ports != 16} { error "read capture $tag: $ports of 16 ports read from $log" }
  return $margins
}
proc capture_misses {} {
  set misses {}
  dict for {wrapper by_port} $::capture_margins {
    dict for {port margin} $by_port { if {$margin <= 0} { lappend misses $wrapper/dout$port } }
  }
  return $misses
}
# With dry set, the steps are only counted.
proc mend_capture {tag {dry 0}} {
  set srams [find_srams]
  set steps 0
  dict for {wrapper by_port} $::capture_margins {
    dict for {port margin} $by_port {
      if {$margin >= $::capture_target} continue
      set sram [dict get $srams $wrapper]
      set pin_name "[$sram getName]/clk$port"
      if {[dict exists $::clock_pins_changed $pin_name]} {
        puts [format "read capture %s/dout%s: margin %.3f at ff; its clock pin changed this round, so the next round judges it" $wrapper $port $margin]
        continue
      }
      lassign [sram_clock_state $sram $port [capture_registers $sram $port]] pin_late latest mean line
      set room [expr {$mean + 0.50 - $pin_late}]
      set driver ""
      foreach iterm [[[$sram findITerm clk$port] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      set name ${tag}_[string map {. _ / _} $pin_name]_delay_ff
      if {$driver ne "" && [string match *_delay_* [$driver getName]]} {
        set input [get_pins "[$driver getName]/A"]
        set location [list [microns [lindex [$driver getLocation] 0]] [microns [lindex [$driver getLocation] 1]]]
      } else {
        set input [get_pins $pin_name]
        set box [[$sram findITerm clk$port] getBBox]
        set location [list [microns [$box xMin]] [microns [$box yMin]]]
      }
      set shortfall [expr {$::capture_target - $margin}]
      set swappable [expr {$driver ne "" && [string match *_delay_* [$driver getName]] &&
                           [[$driver getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_2"}]
      set at_pin [expr {[get_full_name $input] eq $pin_name}]
      set step ""
      if {$swappable && $shortfall <= 0.010 && $room >= 0.04} {
        set choice swap
      } elseif {!$at_pin && $shortfall <= 0.05 && $room >= 0.20} {
        set choice sky130_fd_sc_hd__clkbuf_1
      } elseif {$room >= 0.24} {
        set choice sky130_fd_sc_hd__clkbuf_2
      } elseif {!$at_pin && $room >= 0.20} {
        set choice sky130_fd_sc_hd__clkbuf_1
      } elseif {$swappable && $room >= 0.04} {
        set choice swap
      } else {
        set choice ""
      }
      if {$dry} {
        if {$choice ne ""} { incr steps }
        continue
      }
      if {$choice eq "swap"} {
        $driver swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
        set step "[$driver getName] taken from clkbuf_2 to clkbuf_1"
      } elseif {$choice ne ""} {
        insert_buffer -buffer_cell $choice -net [get_nets -of_objects $input] -load_pins $input -location $location \
          -buffer_name $name -net_name ${name}_net
        set step "[string range $choice 17 end] inserted [expr {$at_pin ? {at the pin} : {ahead of the cell next to the pin}}]"
      }
      if {$step eq ""} { set step "no step fits" } else { incr steps }
      puts [format "read capture %s/dout%s: margin %.3f at ff, %.3f ns of room at ss: %s" $wrapper $port $margin $room $step]
    }
  }
  if {!$dry} { puts "read capture $tag: $steps steps" }
  return $steps
}

# CLOCK NETS OVER THE SLEW LIMIT
# mend_slew and split_long_nets leave clock nets alone. In a second build of closure 7 the tree
# builder's balancing net delaynet_69_core_clk ran from one clkbuf_16 at the core's centre to three
# leaf buffers up to 1.3 mm away, and on the sign-off parasitics its farthest input had 1.43 ns of
# slew at ss against the limit of 1. On a clock net with an input over 0.8 ns at ss, each load more
# than 300 um from the driver gets a clkbuf_16 of its own halfway along, moved out of any macro
# and its halo. The skew that this adds is left to the setup and hold repairs of the later rounds.
proc outside_macros {x y} {
  set halo [expr {$::macro_halo + 2.0}]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[microns [$box xMin]] - $halo}]
    set x1 [expr {[microns [$box xMax]] + $halo}]
    set y0 [expr {[microns [$box yMin]] - $halo}]
    set y1 [expr {[microns [$box yMax]] + $halo}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    # The nearest face.
    set options [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $options] 0] distance x y
  }
  return [list $x $y]
}
proc mend_clock_nets {tag} {
  set nets [dict create]
  foreach name [limit_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0.8} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK"} { dict set nets [$db_net getName] $db_net }
  }
  set buffers 0
  set moved_diodes 0
  dict for {name db_net} $nets {
    set driver ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} { lassign [$iterm getAvgXY] found dx dy; set driver [list $dx $dy] }
    }
    if {$driver eq ""} { puts "clock net $name: no driver, left"; continue }
    lassign $driver dx dy
    set diodes {}
    set repeated {}
    foreach iterm [$db_net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} { lappend diodes $iterm; continue }
      lassign [$iterm getAvgXY] found lx ly
      if {[microns [expr {abs($lx - $dx) + abs($ly - $dy)}]] <= 300.0} continue
      lassign [outside_macros [microns [expr {($lx + $dx) / 2}]] [microns [expr {($ly + $dy) / 2}]]] x y
      set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      # insert_buffer appends a number to the name that it is given, and returns the instance.
      set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets $name] -load_pins [get_pins $load] \
        -location [list $x $y] -buffer_name ${tag}_clock_net_$buffers -net_name ${tag}_clock_net_$buffers]
      set output [sta::sta_to_db_net [get_nets -of_objects [get_pins "[get_full_name $buffer]/X"]]]
      lappend repeated [list $lx $ly $output]
      incr buffers
    }
    # The net's antenna diodes that lie beyond 300 um move to the repeated branch whose load is
    # nearest, so that no long wire stays on the driver for them: on the sign-off parasitics the far
    # diodes' own pins were over the limit too (ANTENNA_5325/DIODE, 1.33 ns). They are moved, not
    # removed: in the first build of closure 8 the round in which this step destroyed two diodes
    # ended in a crash of the router's antenna repair (signal 11 in dbInst::getBBox).
    foreach iterm $diodes {
      lassign [$iterm getAvgXY] found lx ly
      if {![llength $repeated] || [microns [expr {abs($lx - $dx) + abs($ly - $dy)}]] <= 300.0} continue
      set nearest [lindex [lsort -real -index 0 [lmap item $repeated {
        lassign $item rx ry output
        list [expr {abs($lx - $rx) + abs($ly - $ry)}] $output
      }]] 0 1]
      $iterm disconnect
      $iterm connect $nearest
      incr moved_diodes
    }
  }
  puts "clock nets over 0.8 ns of slew at ss $tag: [dict size $nets], $buffers repeaters, $moved_diodes diodes moved to their branches"
}

# PLACEMENT OF NEW AND RESIZED CELLS
# Cells that the repairs left alone are locked, so that legalizing moves only new, resized and
# moved ones. A read-address driver moved to its pin is first set on the nearest free site, clear
# of the fixed cells by the placement padding, and locked there for the legalizing, while the
# signal cells within address_window of it stay free to make room: in closure 7 revision B's
# hold16146 was moved beside addr1[7] of u_coef0 in rounds 2, 3 and 4, and each time legalizing
# among locked neighbours put it back 35.6 um from the pin, against the 30 um of address_reach.
set address_window 12.0
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}
# Cells that stay where they are while a driver is held: fixed and locked ones (taps, macros),
# clock cells, and drivers held before it (held, boxes in database units).
proc address_site {driver tx ty held} {
  set width [[$driver getMaster] getWidth]
  set height [[$driver getMaster] getHeight]
  set clearance [expr {$::detail_padding + 1}]
  set fixed [lmap box $held { list {*}$box 0 }]
  foreach inst [$::block getInsts] {
    if {$inst eq $driver} continue
    set box [$inst getBBox]
    set block [[$inst getMaster] isBlock]
    if {!$block && (abs([microns [$box xMin]] - $tx) > 40 || abs([microns [$box yMin]] - $ty) > 40)} continue
    if {$block || [$inst getPlacementStatus] in {LOCKED FIRM FIXED COVER} || [drives_clock $inst]} {
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $block]
    }
  }
  set best ""
  foreach row [$::block getRows] {
    set rb [$row getBBox]
    set y [$rb yMin]
    if {abs([microns $y] - $ty) > 12.0} continue
    set site [[$row getSite] getWidth]
    set base [expr {[$rb xMin] + round(double([dbu $tx] - [$rb xMin]) / $site) * $site}]
    for {set k -40} {$k <= 40} {incr k} {
      set x [expr {$base + $k * $site}]
      if {$x < [$rb xMin] || $x + $width > [$rb xMax]} continue
      set cost [expr {abs([microns $x] - $tx) + abs([microns $y] - $ty)}]
      if {$best ne "" && $cost >= [lindex $best 0]} continue
      set clear 1
      foreach box $fixed {
        lassign $box x0 y0 x1 y1 block
        set margin [expr {$block ? [dbu [expr {$::macro_halo}]] : $clearance * $site}]
        if {$x < $x1 + $margin && $x + $width > $x0 - $margin && $y < $y1 && $y + $height > $y0} { set clear 0; break }
      }
      if {$clear} { set best [list $cost $x $y [$row getOrient]] }
    }
  }
  return $best
}
proc place_changed {} {
  set free [dict create]
  set held {}
  foreach target $::address_targets {
    lassign $target driver tx ty
    set site [address_site $driver $tx $ty [lmap inst $held { set b [$inst getBBox]; list [$b xMin] [$b yMin] [$b xMax] [$b yMax] }]]
    if {$site eq ""} {
      puts "placement: no free site for [$driver getName] within reach of its pin"
    } else {
      # The row's orientation goes with it: in closure 8's build three held drivers of revision A
      # kept the orientation of their old rows, and their rails shorted VDD to VSS.
      lassign $site cost x y orient
      $driver setOrient $orient
      $driver setLocation $x $y
      set box [$driver getBBox]
      if {[$box xMin] != $x || [$box yMin] != $y} { error "placement: [$driver getName] is not at its site" }
      $driver setPlacementStatus LOCKED
      lappend held $driver
      set tx [microns $x]
      set ty [microns $y]
    }
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
      set box [$inst getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {abs($x - $tx) > $::address_window || abs($y - $ty) > $::address_window} continue
      # Clock cells and the other read-address drivers stay.
      if {![drives_clock $inst] && ![dict exists $::address_drivers [$inst getName]]} { dict set free [$inst getName] 1 }
    }
  }
  set ::address_targets {}
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::cells $name] || [dict exists $free $name]} continue
    lassign [dict get $::cells $name] master x y
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  if {[llength $held]} {
    puts "placement: [llength $held] read-address drivers held on sites beside their pins, [dict size $free] cells around them left free"
  }
  detailed_placement
  check_placement
  foreach inst [concat $locked $held] { $inst setPlacementStatus PLACED }
  return [llength $locked]
}

# TOUCHED NETS
# A net whose pins changed, or which reaches a new, resized or moved cell, loses its wires and is
# routed again, globally and then in detail, with antenna rounds as in the routing stage.
proc reroute_changed {tag kept} {
  set touched {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::cells $name] &&
        [dict get $::cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $::connections $name] || [dict get $::connections $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  set rewired 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "ECO $tag: $kept cells kept in place, [dict size $touched] nets touched, $rewired unrouted"
  global_route -end_incremental -allow_congestion -congestion_report_file $::build/reports/congestion_eco_$tag.rpt

  detailed_route -output_drc $::build/reports/eco_drc_$tag.rpt -verbose 1
  for {set round 0} {$round < 3} {incr round} {
    set violations [check_antennas -report_file $::build/reports/eco_antenna_${tag}_$round.rpt]
    if {!$violations} break
    # The diodes' nets are routed again globally; without -allow_congestion the router marks the
    # guides congested wherever the ECO's own global route left overflow, and the detailed router
    # then refuses them (DRT-0352, revision B of closure 5 after 544 hold buffers).
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10 -allow_congestion
    check_placement
    detailed_route -output_drc $::build/reports/eco_drc_${tag}_$round.rpt -verbose 1
  }
  check_antennas
}

# ANTENNA NETS THAT DIODES DO NOT MEND
# In closure 6 revision A, net9644 ran 253 um along met1 in the south row from wire9740 to
# output517. From the routing stage through every ECO round its met1 piece at output517/A kept a
# side area ratio of 760 against 400, and sign-off failed on it: each round added diodes beside
# the pin (12 in the end), and the router joined every one of them to the net through met2, so
# none was on the met1 piece that the rule judges at that layer. A net still over the rule after
# the diode rounds loses those diodes and gets buf_4 repeaters on the straight line from its driver
# to each violating pin, at most 100 um apart, so that no piece of one layer is long enough to
# break the rule; then only the nets so changed are routed again.
proc antenna_violations {report} {
  set violations [dict create]
  set net ""
  set pin ""
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} { close $channel ; error "antenna report $report: violation outside a net and pin: $line" }
      if {![dict exists $violations $net] || $pin ni [dict get $violations $net]} { dict lappend violations $net $pin }
    }
  }
  close $channel
  return $violations
}
proc db_net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [$::block findNet [string map {\\ ""} $name]] }
  if {$net eq "NULL"} { error "antenna mend: no net $name" }
  return $net
}
proc mend_antennas {tag} {
  set report $::build/reports/eco_antenna_${tag}_left.rpt
  set count [check_antennas -report_file $report]
  set violations [antenna_violations $report]
  if {$count && ![dict size $violations]} { error "antenna mend $tag: $count nets reported, none read from $report" }
  if {!$count} return
  snapshot
  global_route -start_incremental
  set diodes 0
  set repeaters 0
  dict for {name pins} $violations {
    set net [db_net_named $name]
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        $iterm disconnect
        odb::dbInst_destroy $inst
        incr diodes
      } elseif {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set driver [list $x $y]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set box [$bterm getBBox]
        set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {$driver eq ""} { error "antenna mend $tag: net $name has no driver" }
    foreach pin $pins {
      set load [get_pins -quiet $pin]
      if {$load eq ""} { error "antenna mend $tag: no pin $pin on net $name" }
      set slash [string last / $pin]
      set iterm [[$::block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
      lassign [$iterm getAvgXY] found x y
      set dx [expr {$x - [lindex $driver 0]}]
      set dy [expr {$y - [lindex $driver 1]}]
      set count [expr {max(1, int(ceil(double(abs($dx) + abs($dy)) / [ord::microns_to_dbu 100])) - 1)}]
      # From the pin back to the driver, each repeater driving the one after it.
      for {set k $count} {$k >= 1} {incr k -1} {
        set fraction [expr {double($k) / ($count + 1)}]
        set location [list [ord::dbu_to_microns [expr {round([lindex $driver 0] + $fraction * $dx)}]] \
                           [ord::dbu_to_microns [expr {round([lindex $driver 1] + $fraction * $dy)}]]]
        # insert_buffer appends a number to the name that it is given, and returns the instance.
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects $load] \
          -load_pins $load -location $location -buffer_name ${tag}_antenna_$repeaters -net_name ${tag}_antenna_$repeaters]
        set load [get_pins "[get_full_name $buffer]/A"]
        if {$load eq ""} { error "antenna mend $tag: no input pin on the repeater [get_full_name $buffer]" }
        incr repeaters
      }
    }
  }
  puts "antenna mend $tag: [dict size $violations] nets over the rule after the diode rounds, $diodes diodes taken off, $repeaters repeaters"
  reroute_changed ${tag}_antenna [place_changed]
}

# ROUND 1, ON THE ROUTED DATABASE
extract $build/route.odb round_1
set capture_margins [capture_margins $build/route.odb $build/eco/round_1_$fast_corner.spef round_1]
report_state "before the ECO"
remove_fillers
snapshot
global_route -start_incremental
mend_clock_slew round_1
mend_clock_nets round_1
mend_port_skew round_1
pad_sram_clocks round_1
mend_capture round_1
buffer_sram_outputs round_1
repair_design_all_nets -slew_margin 5 -cap_margin 5
mend_slew round_1
repair_timing -setup -setup_margin 0.02
# The hold margin covers the change from this session's view after repair to the extraction of the
# rerouted nets: closure 4's sign-off found two endpoints 0.08 ns short of what this stage reported.
repair_timing -hold -hold_margin 0.10
mend_hold round_1
move_address_drivers
reroute_changed round_1 [place_changed]
mend_antennas round_1

# ROUNDS 2 TO 4, ON THE EXTRACTION OF THE ROUND BEFORE
# Round 1 judges new and rerouted nets on its global routes. In closure 5 one of its hold cells
# (hold14490, a dlygate4sd3_1 ahead of lane 1's gain multiplier) drove 70 fF on extraction with
# 1.89 ns of delay, and 97 pins were over 1 ns of slew at ss: revision A missed setup by 0.442 ns.
# Each later round extracts the wiring of the round before and repairs slew, setup and the SRAM
# clock pins on it, with hold held at a margin of 0.05 ns, since only the nets it touches are
# judged on estimates. Rounds 3 and 4 run only if the extraction of the round before still shows
# a miss. The wiring of the last round that ran is extracted and judged too: in closure 6 round 3
# of revision B rerouted nets after the last extraction, and sign-off found 4 pins on them at
# 1.136 ns of slew at ss.
proc resizer_step {tag command} {
  if {[catch { uplevel #0 $command } message]} {
    puts "ECO $tag: [lindex $command 0] stopped: $message"
  }
}
proc eco_misses {} {
  set misses {}
  if {[sta::worst_slack_cmd max] < 0} { lappend misses setup }
  if {[sta::worst_slack_cmd min] < 0} { lappend misses hold }
  if {[llength [limit_violators]]} { lappend misses "slew or capacitance" }
  if {[check_antennas]} { lappend misses antenna }
  if {[llength [capture_misses]]} { lappend misses "read capture at ff ([join [capture_misses] {, }])" }
  return $misses
}
for {set round 2} {$round <= 5} {incr round} {
  set previous round_[expr {$round - 1}]
  write_db $build/eco/$previous.odb
  extract $build/eco/$previous.odb round_$round
  set capture_margins [capture_margins $build/eco/$previous.odb $build/eco/round_${round}_$fast_corner.spef round_$round]
  file delete $build/eco/$previous.odb
  report_state "after $previous"
  set misses [eco_misses]
  puts "misses after $previous: [expr {[llength $misses] ? [join $misses {, }] : {none}}]"
  if {$round == 5} {
    if {[llength $misses]} { puts "ECO: round 4 was the last, and misses remain" }
    break
  }
  if {$round >= 3 && ![llength $misses]} {
    puts "round $round not needed: setup, hold, slew, capacitance and antennas are met on the extraction of $previous"
    break
  }
  # A round for read capture alone runs only if a step fits one of its ports: in closure 8's build
  # revision A's round 4 ran for u_cov1 dout1 (-0.006 ns, no step fitting its 0.137 ns of room),
  # and its resizer stopped on RSZ-0074 and then crashed (signal 11 in repair_timing).
  if {$round >= 3 && [llength $misses] == 1 && [string match "read capture*" [lindex $misses 0]]} {
    set ::clock_pins_changed [dict create]
    if {![mend_capture $previous 1]} {
      puts "round $round not needed: only read capture misses ([join [capture_misses] {, }]), and no step fits"
      break
    }
  }
  snapshot
  global_route -start_incremental
  mend_clock_slew round_$round
  mend_clock_nets round_$round
  pad_sram_clocks round_$round
  mend_capture round_$round
  # Useful skew is judged on the extraction, before the repairs change any net.
  skew_endpoints round_$round
  buffer_sram_outputs round_$round
  # Sizing and splitting act on the extraction first, and the resizer after them: in closure 7's
  # second build, repair_design buffered u_memport0.held_cov[18]'s net on its estimates in rounds
  # 3 and 4, which hid it from split_long_nets, and each extraction found it at 1.30 to 1.48 ns.
  mend_slew round_$round
  split_long_nets round_$round
  # In closure 8's first build, round 4 of revision A stopped in repair_design on RSZ-0074 (no tree
  # from the global routes of net _34909_). A resizer error in these rounds ends that repair only;
  # the round goes on, and its extraction judges the result.
  resizer_step round_$round {repair_design_all_nets -slew_margin 5 -cap_margin 5}
  # The setup margin covers the change from this round's estimates to the extraction of its nets:
  # with 0.02 ns, revision B of closure 5 went from +0.022 ns in this session to -0.069 ns.
  # Round 4, the last, repairs setup and hold only where the extraction before it misses them: in
  # closure 11's first ECO of revision B its setup repair crashed (signal 11 in an unbuffer move)
  # with setup met at +0.194 ns and only one pin of slew left.
  if {$round < 4 || "setup" in $misses} {
    resizer_step round_$round {repair_timing -setup -setup_margin 0.10}
  }
  if {$round < 4 || "hold" in $misses} {
    resizer_step round_$round {repair_timing -hold -hold_margin 0.05}
  }
  mend_hold round_$round
  move_address_drivers
  reroute_changed round_$round [place_changed]
  mend_antennas round_$round
}

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
global_connect
save_stage final
write_def $build/final.def
write_verilog $build/final.v
