source [file join [file dirname [info script]] .. flow session.tcl]
set_thread_count 4

read_views [list $slow_corner]
read_db $::env(VIEW_DB)

# The port budgets refer to the mean clock arrival, so the slow corner's SPEF goes in first.
if {$::env(VIEW_ROUTED)} {
  read_spef $::env(VIEW_SPEF)
}
set ::clock_tree_built $::env(VIEW_ROUTED)
read_constraints $::env(VIEW_MODE)

write_sdc -no_timestamp $::env(VIEW_OUT).tmp
file rename -force $::env(VIEW_OUT).tmp $::env(VIEW_OUT)
