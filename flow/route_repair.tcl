source flow/common.tcl
source flow/corners.tcl
source flow/repair.tcl
source flow/eco.tcl
set ::flow_scan_en_free 1

read_corner_libraries
read_db $build/5_route.odb
set_flow_options

# ROUTED PARASITICS
# The last repair ran on global route estimates, and detailed routing changes every net.
# The constraints are read on the extracted wires, in sign-off's order, since the port
# budgets' reference register is chosen when they are read.
eco_extract $build/5_route.odb $build/5_route.spef
set ::clock_tree_built 1
read_stage_constraints
set_propagated_clock [all_clocks]
report_stage 6_routed
utl::redirectFileBegin $build/reports/6_routed_hold.rpt
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
utl::redirectFileEnd

# REPAIR
# repair_design has no routed parasitics to work from on this database: it reads the routed
# nets as wire loads, so a buffer it adds answers no slew or load of the extracted wires and
# can land on a critical net. The routed slew and capacitance violators are listed above
# (6_routed_hold.rpt); slew is repaired on the extracted wires by resizing. Setup and hold
# are repaired with the release's setup floor as the setup margin.
eco_begin
eco_use_routed_parasitics $build/5_route.spef
eco_resize_slew_drivers 320 10 $build/reports/6_slew_resize.rpt
repair_timing -setup -setup_margin $release_setup_floor -repair_tns 100 -skip_buffering \
  -skip_buffer_removal -skip_gate_cloning
repair_hold 6_repair 5 2 $release_setup_floor
eco_legalize
set estimate [sta::time_sta_ui [sta::worst_slack_cmd max]]
lassign [eco_touched] added moved removed nets
eco_destroy_wires $nets
set summary [format "6_repair: %d cells added, %d moved or resized, %d removed, %d nets routed again; setup %.1f ps before routing them" \
               [llength $added] [llength $moved] [llength $removed] [llength $nets] $estimate]
puts $summary
global_route -end_incremental -congestion_report_file $build/reports/6_repair_congestion.rpt
eco_route 6_repair
eco_finish
write_db $build/6_repair.odb
utl::redirectFileBegin $build/reports/6_repair.rpt
puts $summary
utl::redirectFileEnd
