set ::clock_tree_built 1
set keep_case_analysis 1
set block_lefs [list $::env(CLUSTER_LEF)]
set block_libs [dict create slow [list $::env(CLUSTER_LIB)]]
source [file dirname [info script]]/../common/setup.tcl

# The port budgets take their reference pin from the clock arrivals, so the mode's
# constraints are read again on the routed parasitics before they are written.
read_spef $results/6_final.spef
read_constraints
file mkdir $results/views
write_sdc $results/views/${level}_$::env(SIGNOFF_MODE).sdc
