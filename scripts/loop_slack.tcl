set netlist $::env(NETLIST)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES AT SS
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] {
      read_liberty $lib
    }
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

# TRIAL NETLIST
read_verilog $netlist
link_design rxfft
foreach sdc $::env(SDC_FILES) {
  source $sdc
}

source scripts/loop_registers.tcl
set loop_pins [loop_register_pins]

report_checks -path_delay max -to $loop_pins -format full_clock_expanded -digits 1
set path [lindex [find_timing_paths -path_delay max -to $loop_pins] 0]
set loop_slack [get_property $path slack]
puts [format "LOOP SLACK %.1f ps" $loop_slack]

# READY PIN INTO THE LOOP
set ready_paths [find_timing_paths -path_delay max -from [get_ports m_axis_tready] -to $loop_pins]
if {[llength $ready_paths] == 0} {
  puts "READY SLACK none: m_axis_tready reaches no loop register"
} else {
  puts [format "READY SLACK %.1f ps" [get_property [lindex $ready_paths 0] slack]]
}

# RESERVED BIT INTO THE RAMP
# Descriptor bit 63 must survive synthesis up to the ramp's own copy. The search walks
# forward from the port through gates and the queue's registers.
set reserved_target [expr {[info exists ::env(RESERVED_TARGET)] ? $::env(RESERVED_TARGET) : "u_ramp.next_reserved*"}]
set frontier [list [get_nets desc_data[63]]]
array set visited {}
set reached ""
set depth 0
while {[llength $frontier] && $reached eq "" && $depth < 200} {
  incr depth
  set next {}
  foreach net $frontier {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[info exists visited($name)]} {
        continue
      }
      set visited($name) 1
      if {[string match $reserved_target $name]} {
        set reached $name
        break
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend next [get_nets -of_objects $output]
      }
    }
    if {$reached ne ""} {
      break
    }
  }
  set frontier $next
}
if {$reached eq ""} {
  puts "RESERVED BIT FAIL: desc_data\[63\] does not reach $reserved_target ([array size visited] cells searched)"
  exit 1
}
puts "RESERVED BIT reaches $reached through $depth levels of cells"
