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
# Spares are connected where they stand: no cell is added, moved, resized or removed, and
# the fill stays. Only nets whose pins changed lose their wires.
eco_record
continue_patch $eco/reports/7_continue.rpt $build_a/scan_chains_cts.txt $eco/scan_chains.txt
lassign [eco_touched] added moved removed nets
if {[llength $added] || [llength $moved] || [llength $removed]} {
  error "revision B: cells added [llength $added], moved or resized [llength $moved], removed [llength $removed]"
}
eco_destroy_wires $nets
set file [open $eco/7_nets.txt w]
puts $file [join [lsort $nets] \n]
close $file
puts "7_patch: [llength $nets] nets to route again"
write_db $eco/7_patched.odb
