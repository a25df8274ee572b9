source flow/common.tcl
source flow/corners.tcl
source flow/sram_clock.tcl
source flow/port_clock.tcl
set ::flow_scan_en_free 1

read_corner_libraries
read_db $build/4_bypass.odb
set_flow_options
set_wire_rc -clock -layer M5

# ARRIVALS ON GLOBAL ROUTES
# The constraints are read on the estimates, as sign-off reads them on its parasitics, since
# the port budgets' reference register is chosen when they are read.
set_routing_adjustments
global_route -allow_congestion
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_stage_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# PORT REGISTER LEAVES
# 28 ps against the 44.4 ps bound leaves room for the change from global routes to
# extracted wires, which moved port registers by up to 11 ps in the first release build.
file mkdir $build/reports
set port_pins [port_register_clock_pins {scan_en test_mode rst_n apb_presetn}]
retap_port_leaves clk $port_pins 28 $build/reports/5_port_clock.rpt
check_leaf_taps 5_port
write_db $build/5_port.odb
report_stage 5_port
