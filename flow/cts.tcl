source flow/common.tcl
source flow/corners.tcl
source flow/sram_clock.tcl
source flow/repair.tcl
source flow/scan.tcl
source flow/scan_leaf.tcl
source flow/port_clock.tcl
set ::flow_scan_en_free 1

read_corner_libraries
read_db $build/3_place.odb
read_stage_constraints
set_flow_options

# CLOCK WIRES
# The platform's clock estimate is 51 ohm/um, while the tree is routed on M5 and above.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# CLOCK TREE
# Leaves of up to 24 registers within 40 um keep the leaf slew under 60 ps at TT (see the
# clocking plan). Levels are balanced by delay buffers on the shallow branches, with no
# dummy loads.
set sram_clock_nets [disconnect_sram_clocks]
set first_vt [lindex [vt_tags] 0]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_$first_vt -buf_list "BUFx4_ASAP7_75t_$first_vt BUFx8_ASAP7_75t_$first_vt BUFx12f_ASAP7_75t_$first_vt" \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -balance_levels -dont_use_dummy_load
detailed_placement

# STRAY REGISTERS
hang_stray_registers $build/reports/4_cts_stray_registers.rpt

# SCAN CHAINS BY LEAF
restitch_by_leaf $::env(SCAN_CHAINS_CORE) $::env(SCAN_CHAINS_APB) $::env(SCAN_BAND) $build/scan_chains_cts.txt

# PROPAGATED CLOCKS
# The tree's own balancing below times the built tree. Port budgets wait for the finished tree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BRANCH AND LEAF BALANCE
# 15 ps between branch medians and 25 ps for a leaf over the mean are each about one
# buffer at SS, so a raised gate or leaf lands near the middle.
raise_late_gates clk 15 $build/reports/4_cts_late_gates.rpt
raise_late_leaves clk 25 $build/reports/4_cts_late_leaves.rpt
check_leaf_taps 4_cts

# SRAM CLOCKS
# 55 ps of lead at FF on placement estimates leaves 10 ps for the routed wires above the
# 45 ps that the macros' 50 ps hold and the 10 ps uncertainty need. The macro clock path
# takes the fastest flavour and a strong gate, since the banks of buffer B sit 120 to
# 140 um from the root buffer, the highest tap allowed.
set port_pins [port_register_clock_pins {scan_en test_mode rst_n apb_presetn}]
set fast_vt [lindex [vt_tags] end]
connect_macro_gates $sram_clock_nets ICGx8DC_ASAP7_75t_$fast_vt BUFx12f_ASAP7_75t_$fast_vt BUFx6f_ASAP7_75t_$fast_vt 55 8 $port_pins \
  $build/reports/4_cts_sram_clock.rpt
detailed_placement
estimate_parasitics -placement
report_gate_enables $build/reports/4_cts_gate_enables_tree.rpt

# PORT BUDGETS ON THE TREE
# The SDC takes port delays from the register whose clock arrives nearest the mean, chosen
# when it is read. Sign-off reads it on its parasitics, so it is read here on the finished tree
# with its wire estimates, not before them.
set ::clock_tree_built 1
read_stage_constraints
set_propagated_clock [all_clocks]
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
report_gate_enables $build/reports/4_cts_gate_enables.rpt
utl::redirectFileBegin $build/reports/4_cts_clock.rpt
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
utl::redirectFileEnd
