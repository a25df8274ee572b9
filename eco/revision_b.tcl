source flow/common.tcl
source flow/corners.tcl
source flow/eco.tcl
source eco/continue.tcl
set ::flow_scan_en_free 1
set eco $::env(ECO_BUILD)

read_corner_libraries
read_db $build/6_final.odb
set_flow_options

# START
# Revision A's routed database, timed on its own extracted wires, with the constraints read
# after them as sign-off reads them.
set build_a $build
set build $eco
eco_extract $build_a/6_final.odb $eco/7_start.spef
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
report_stage 7_start

# PATCH
# Only the patch's cells are placed and only the nets that it touches are routed again.
eco_begin
continue_patch $eco/reports/7_continue.rpt $build_a/scan_chains_cts.txt $eco/scan_chains.txt
eco_legalize
lassign [eco_touched] added moved removed nets
eco_destroy_wires $nets
set summary [format "7_eco: %d cells added, %d moved or resized, %d removed, %d nets routed again" \
               [llength $added] [llength $moved] [llength $removed] [llength $nets]]
puts $summary
global_route -end_incremental -congestion_report_file $eco/reports/7_eco_congestion.rpt
eco_route 7_eco
eco_finish
write_db $eco/6_final.odb
write_verilog $eco/6_final.v

# RESULT
eco_extract $eco/6_final.odb $eco/6_final.spef
report_stage 7_eco
utl::redirectFileBegin $eco/reports/7_eco_summary.rpt
puts $summary
puts "added: [lsort $added]"
puts "moved or resized: [lsort $moved]"
puts "removed: [lsort $removed]"
puts "nets routed again: [lsort $nets]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
utl::redirectFileEnd
