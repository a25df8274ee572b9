source flow/common.tcl

set db_file $build/6_final.odb
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set db_file $::env(CHECK_DB)
}
if {![file readable $db_file]} {
  puts "LOOP FAIL: $db_file cannot be read"
  exit 1
}

# DESIGN AT SS
read_timing_libraries SS
read_db $db_file
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_flow_options

# PARASITICS
if {[info exists ::env(CHECK_SPEF_SS)] && $::env(CHECK_SPEF_SS) ne ""} {
  read_spef $::env(CHECK_SPEF_SS)
  puts "LOOP parasitics from $::env(CHECK_SPEF_SS)"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  puts "LOOP parasitics estimated from the global routes of $db_file"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "LOOP parasitics estimated from the placement of $db_file"
}

source scripts/loop_registers.tcl
set loop_pins [loop_register_pins]

report_checks -path_delay max -to $loop_pins -format full_clock_expanded -digits 1
set paths [find_timing_paths -path_delay max -to $loop_pins]
if {[llength $paths] == 0} {
  puts "LOOP FAIL: no timed path reaches the loop registers"
  exit 1
}
puts [format "LOOP SLACK %.1f ps" [get_property [lindex $paths 0] slack]]

# READY PIN INTO THE LOOP
set ready_paths [find_timing_paths -path_delay max -from [get_ports m_axis_tready] -to $loop_pins]
if {[llength $ready_paths] == 0} {
  puts "READY SLACK none: m_axis_tready reaches no loop register"
} else {
  puts [format "READY SLACK %.1f ps" [get_property [lindex $ready_paths 0] slack]]
}
