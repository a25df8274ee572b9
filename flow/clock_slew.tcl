source flow/common.tcl

# CLOCK PIN SLEW AT TT
# Sign-off holds every register clock pin to its slew limit at TT, which the flow's SS and
# FF sessions do not load. This session lists each pin over the limit given, with its
# driver, on the routed wires of a database.
read_timing_libraries TT
read_db $::env(SLEW_DB)
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(SLEW_OUT) w]
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $::env(SLEW_LIMIT)} {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock_slew: [get_full_name $pin] has no cell driver"
    }
    puts $out [format "pin %s %.1f %s" [get_full_name $pin] $slew [[$driver getInst] getName]]
  }
}
puts $out [format "worst %.1f" $worst]
close $out
