set ::clock_tree_built 1
set corners [list $::env(VIEW_CORNER)]
source [file dirname [info script]]/setup.tcl

# one corner a session, so that no view takes another corner's delays
read_spef $results/6_final.spef
read_constraints
file mkdir $results/views
write_timing_model -corner $::env(VIEW_CORNER) -library_name ${level}_$::env(VIEW_CORNER) \
  $results/views/${level}_$::env(VIEW_CORNER).lib

if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef $results/views/$level.lef
}
