source flow/common.tcl

set mode $::env(VIEW_MODE)
set design_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build/6_final.odb"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set top $::env(TOP)

read_timing_libraries SS
read_db $design_db
read_spef $views/${top}_SS.spef

# The port budgets refer to a register near the mean clock arrival. Writing the constraints
# out fixes that register, and the file then needs neither the tree's measurement nor the
# sign-off script that does it.
set ::clock_tree_built 1
read_constraints $::env([string toupper $mode]_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/${top}_$mode.sdc
