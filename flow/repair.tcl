# REPAIR STEPS
# Shared by the tree, global route and post-route stages. Slew and capacitance are repaired
# with a margin, since the estimates before detailed routing read low against extraction
# (48 pins over the limit at SS in the first sign-off).
proc repair_electrical {} {
  repair_design -slew_margin 20 -cap_margin 20
}

proc count_hold_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# The platform's *xp* entry in DONT_USE bars the HB delay cells, so the two smaller ones are
# freed for hold repair alone. A delay cell replaces two or three buffers on a hold path.
# With HB3 and HB4 free as well, repair put 130 ps of delay on the m_axis_tready input
# where setup at SS had 113 ps, and left it 16 ps short.
proc repair_hold {stage margin buffer_percent {setup_margin 20}} {
  global build
  set before [count_hold_cells]
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -max_buffer_percent $buffer_percent
  set_dont_use $delay_cells
  set after [count_hold_cells]
  set delay_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]] && [string match HB* [[$inst getMaster] getName]]} {
      incr delay_count
    }
  }
  set line [format "%s: hold cells %d before, %d after (%d delay cells)" $stage $before $after $delay_count]
  puts $line
  set file [open $build/reports/${stage}_hold_cells.rpt w]
  puts $file $line
  close $file
}
