source flow/common.tcl
source flow/corners.tcl

# RESET BYPASS
# With test_mode at 1 every reset_sync passes its reset pin straight through, so in shift
# mode a reset port reaches the registers of both clocks ahead of their clock tree. The
# functional constraints never time that path for hold. This stage reads the shift
# constraints and puts a chain of delay cells on each reset port's net, ahead of its
# fanout, so that every bypass gets its delay once instead of a buffer at each endpoint.
read_corner_libraries
read_db $build/4_cts.odb
set_flow_options
set_wire_rc -clock -layer M5
# The constraints are read on the wire estimates, as sign-off reads them on its parasitics,
# since the port budgets' reference register is chosen when they are read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
estimate_parasitics -placement

# Worst hold or removal slack in ps of the paths from a port, over both corners.
proc port_hold_slack {port} {
  set worst ""
  foreach corner {SS FF} {
    foreach path_end [find_timing_paths -from [get_ports $port] -path_delay min -corner $corner \
                        -group_path_count 1] {
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "no hold path from $port"
  }
  return $worst
}

set delay_cell HB4xp67_ASAP7_75t_[lindex [vt_tags] 0]
set margin 15.0
set max_cells 12
set report [open $build/reports/4_reset_bypass.rpt w]

foreach port {apb_presetn rst_n} {
  set before [port_hold_slack $port]
  set slack $before
  set count 0
  while {$slack < $margin && $count < $max_cells} {
    set net [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
    incr count
    insert_buffer -net $net -buffer_cell $delay_cell -buffer_name ${port}_bypass_delay$count
    detailed_placement
    estimate_parasitics -placement
    set slack [port_hold_slack $port]
  }
  set line [format "%s: %d delay cells, worst hold or removal slack %.1f ps before, %.1f ps after" \
              $port $count $before $slack]
  puts $line
  puts $report $line
  if {$slack < $margin} {
    error "$port: bypass hold not met with $max_cells delay cells"
  }
}

close $report
check_placement
global_connect
write_db $build/4_bypass.odb
