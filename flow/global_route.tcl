source flow/common.tcl
source flow/corners.tcl
source flow/repair.tcl
source flow/port_clock.tcl
source flow/sram_clock.tcl
set ::flow_scan_en_free 1

read_corner_libraries
read_db $build/5_port.odb
set_flow_options
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# The constraints are read on the global routes' estimates, as sign-off reads them on its
# parasitics: the port budgets' reference register is the one whose clock arrives nearest the
# mean when they are read, and with no wires at all it is another register than sign-off's.
set_routing_adjustments
global_route -congestion_report_file $build/reports/5_grt_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_stage_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage 5_grt_first

# REPAIR
# Setup is repaired to a 10 ps margin: a fresh global route of a database repaired to zero
# read the ramp gate's enable at -5.3 ps, and the post-route repair only resizes.
repair_electrical
repair_timing -setup -repair_tns 100 -setup_margin 10
repair_hold 5_grt 5 10
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/5_grt_congestion.rpt
estimate_parasitics -global_routing
global_connect
write_db $build/5_grt.odb
report_stage 5_grt
report_gate_enables $build/reports/5_grt_gate_enables.rpt
utl::redirectFileBegin $build/reports/5_grt_hold.rpt
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
utl::redirectFileEnd
