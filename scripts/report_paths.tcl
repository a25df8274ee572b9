source flow/common.tcl

# WORST PATHS AND THE BANK A0 STALL PATH
# One corner a session, on the routed database and its extracted parasitics, so that the
# excerpts in the run records come from the same timing as sign-off's.
set corner $::env(REPORT_CORNER)
set db_file $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
foreach file [list $db_file $spef] {
  if {![file readable $file]} {
    puts "PATHS FAIL: $file cannot be read"
    exit 1
  }
}

read_timing_libraries $corner
read_db $db_file
set_flow_options
read_spef $spef
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set delay [expr {$corner eq "FF" ? "min" : "max"}]
puts "PATHS $corner worst $delay"
report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1

# Bank A0's inputs that u_ramp.stall reaches, through the logic in front of the macro.
set bank_pins [get_pins -of_objects [get_cells u_buffer.u_bank_a0.u_macro] -filter "direction == input"]
# Slacks are read at once, since the next timing query frees the path ends.
set paths [find_timing_paths -path_delay $delay -from [get_cells u_ramp.stall*] -to $bank_pins]
if {![llength $paths]} {
  puts "PATHS FAIL: u_ramp.stall reaches no input of bank A0"
  exit 1
}
set stall_slack [get_property [lindex $paths 0] slack]
set bank_slack [get_property [lindex [find_timing_paths -path_delay $delay -to $bank_pins] 0] slack]
puts "PATHS $corner stall to bank A0 $delay"
report_checks -path_delay $delay -from [get_cells u_ramp.stall*] -to $bank_pins -format full_clock_expanded -digits 1
puts [format "PATHS %s stall to bank A0 slack %.1f ps, worst into bank A0 %.1f ps" $corner $stall_slack $bank_slack]
