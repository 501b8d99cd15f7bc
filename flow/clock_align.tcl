# AXI CLOCK ALIGNMENT
# axi_clk is core_clk divided at the source, so the crossing paths are timed as synchronous and
# need both trees' mean arrivals together at ss. The chain of clkbuf_16 at the axi_clk root, about
# 0.2 ns a buffer, grows or shrinks until they are within 0.1 ns. With no estimate named, the
# parasitics already loaded serve, and new nets count as having no wire.
proc axi_clock_lag {} {
  return [expr {[mean_clock_arrival core_clk $::slow_corner] - [mean_clock_arrival axi_clk $::slow_corner]}]
}

proc align_axi_clock {parasitics} {
  set block [ord::get_db_block]
  set root [[$block findBTerm axi_clk] getNet]
  set added 0
  set removed 0
  if {$parasitics ne ""} { estimate_parasitics $parasitics }
  set lag [axi_clock_lag]
  for {set round 0} {abs($lag) > 0.1} {incr round} {
    if {$round > 10} { error [format "axi_clk does not align with core_clk: %.3f ns apart" $lag] }
    set count [expr {max(1, int(abs($lag) / 0.2) - 1)}]
    if {$lag > 0} {
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [$root getName]] -buffer_name axi_clk_align
        incr added
      }
    } else {
      set chain [lsort [lmap inst [$block getInsts] {
        expr {[string match axi_clk_align* [$inst getName]] ? [$inst getName] : [continue]}
      }]]
      if {[llength $chain] < $count} { error "axi_clk is [format %.3f [expr {-$lag}]] ns late with [llength $chain] buffers left" }
      # remove_buffers with no names strips every buffer, the trees too, so the list is never empty here.
      remove_buffers [get_cells [lrange $chain 0 [expr {$count - 1}]]]
      incr removed $count
    }
    if {$parasitics ne ""} { estimate_parasitics $parasitics }
    set lag [axi_clock_lag]
  }
  puts [format "axi_clk alignment: %d buffers added, %d removed; mean arrival at ss %.3f ns, core_clk %.3f ns" \
    $added $removed [mean_clock_arrival axi_clk $::slow_corner] [mean_clock_arrival core_clk $::slow_corner]]
}
