# LOOP REGISTERS
# Bin counter, phase accumulator and segment state of the ramp walk.
set loop_names {phase delta bin bin_plus bin_plus2 current_end current_last in_symbol walking in_segment at_end segment_count current_segment reload plan_start plan_step plan_drop plan_end plan_empty popped}

proc loop_register_pins {} {
  global loop_names
  set loop_cells {}
  foreach name $loop_names {
    foreach cell [get_cells -quiet "u_ramp.${name}\[*\]*"] {
      lappend loop_cells $cell
    }
    foreach cell [get_cells -quiet "u_ramp.${name}\$*"] {
      lappend loop_cells $cell
    }
  }
  if {[llength $loop_cells] == 0} {
    puts "LOOP FAIL: no loop register found"
    exit 1
  }
  puts "loop registers: [llength $loop_cells]"
  return [get_pins -of_objects $loop_cells -filter "direction == input"]
}
