# One mode's constraints with the port budgets resolved on the routed tree

source flow/clocked.tcl
read_timing_views slow
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/$level.$::env(SDC_MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUT)
