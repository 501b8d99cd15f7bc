source [file join [file dirname [info script]] .. flow session.tcl]
set_thread_count 4

read_db $::env(VIEW_DB)

# ABSTRACT
# Every layer that the block uses is obstructed over the whole die. Note that the obstruction
# covers the pins too, so a parent router has to reach them through it at the die edge.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT).tmp
file rename -force $::env(VIEW_OUT).tmp $::env(VIEW_OUT)
