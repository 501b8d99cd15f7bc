# A scan chain that the floorplan check must report: one flop's scan input is taken from the
# flop before its predecessor, which cuts the predecessor out of the chain.
set block [ord::get_db_block]
set chains [open $build/scan_chains.tsv]
gets $chains
set names {}
while {[gets $chains line] >= 0} {
  lassign [split $line \t] chain position instance
  if {$chain == 5 && $position in {10 12}} { dict set names $position $instance }
}
close $chains
set from [$block findInst [dict get $names 10]]
set to [$block findInst [dict get $names 12]]
set scan_data [$to findITerm SCD]
$scan_data disconnect
$scan_data connect [[$from findITerm Q] getNet]
