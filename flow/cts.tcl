source flow/common.tcl
source flow/corners.tcl
source flow/sram_clock.tcl
source flow/repair.tcl
set ::flow_scan_en_free 1

read_corner_libraries
read_db $build/3_place.odb
read_constraints $::env(FUNC_SDC)
set_flow_options

# CLOCK WIRES
# The platform's clock estimate is 51 ohm/um, while the tree is routed on M5 and above.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# CLOCK TREE
set sram_clock_nets [disconnect_sram_clocks]
set first_vt [lindex [vt_tags] 0]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_$first_vt -buf_list "BUFx4_ASAP7_75t_$first_vt BUFx8_ASAP7_75t_$first_vt BUFx12f_ASAP7_75t_$first_vt" \
  -sink_clustering_enable -balance_levels
detailed_placement

# PORT BUDGETS ON THE TREE
# The SDC takes port delays from the mean register arrival once the tree is built.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCKS
# At least 45 ps of lead at FF covers the macros' 50 ps hold and the 10 ps uncertainty,
# and the upper bound keeps the setup cost at SS under about 150 ps.
connect_sram_clocks $sram_clock_nets BUFx4_ASAP7_75t_$first_vt BUFx2_ASAP7_75t_$first_vt ICGx5 50 80 \
  $build/reports/4_cts_sram_clock.rpt
detailed_placement
set port_pins [port_register_clock_pins {scan_en test_mode rst_n apb_presetn}]
puts "Port registers: [llength $port_pins]"
delay_sram_launch [dict keys $sram_clock_nets] 50 BUFx4_ASAP7_75t_$first_vt 4 $port_pins \
  $build/reports/4_cts_sram_launch.rpt
estimate_parasitics -placement
report_stage 4_cts_tree

# REPAIR
# Setup at SS first, then hold at FF with the 10 ps uncertainty from the SDC.
repair_electrical
repair_timing -setup -repair_tns 100
repair_hold 4_cts 5 20
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
write_db $build/4_cts.odb
report_stage 4_cts
utl::redirectFileBegin $build/reports/4_cts_clock.rpt
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
utl::redirectFileEnd
