source flow/common.tcl
source flow/corners.tcl
source flow/sram_clock.tcl
source flow/port_clock.tcl
source flow/eco.tcl
set ::flow_scan_en_free 1

read_corner_libraries
read_db $build/6_repair.odb
set_flow_options

# ROUTED PARASITICS
# A clock buffer takes another threshold voltage here and nothing else changes: the three
# flavours share one layout, so the routed wires and their extraction stay valid.
eco_extract $build/6_repair.odb $build/6_repair.spef
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set report [open $build/reports/6_clock_vt.rpt w]

# Slowest flavour first.
set flavours {R L SL}

# The same master in the flavour one step slower (-1) or faster (+1), or empty.
proc vt_step {inst step} {
  global flavours
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_([A-Z]+)$} $name -> base flavour] || [set index [lsearch $flavours $flavour]] < 0} {
    return ""
  }
  set other [lindex $flavours [expr {$index + $step}]]
  if {$other eq "" || $index + $step < 0 || ![eco_allowed_cell ${base}_$other]
      || ![llength [get_lib_cells -quiet */${base}_$other]]} {
    return ""
  }
  return ${base}_$other
}

proc vt_swap {inst master} {
  replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$master] 0]
}

# PORT REGISTER LEAVES
# Each leaf with a port register more than the bound from the mean at SS or FF takes the
# next slower flavour if early, or the next faster one if late, and keeps it only if the
# worst port register comes nearer the mean. On the extracted wires these arrivals equal
# sign-off's to 0.1 ps, so 40 ps against its 44.4 ps leaves a small margin.
set port_bound 40
set port_pins [port_register_clock_pins {scan_en test_mode rst_n apb_presetn}]
set deviations [port_deviations clk $port_pins]
report_port_deviations $report "before" $deviations
set worst [worst_port_deviation $deviations]
set leaves [dict create]
dict for {pin corners} $deviations {
  set buffer [leaf_buffer $pin]
  if {$buffer eq ""} {
    continue
  }
  dict for {corner value} $corners {
    if {abs($value) > $port_bound && (![dict exists $leaves $buffer] || abs($value) > abs([dict get $leaves $buffer]))} {
      dict set leaves $buffer $value
    }
  }
}
dict for {buffer value} $leaves {
  set from [[$buffer getMaster] getName]
  set to [vt_step $buffer [expr {$value < 0 ? -1 : 1}]]
  if {$to eq ""} {
    puts $report [format "  %s: %+.1f ps, no other flavour of %s" [$buffer getName] $value $from]
    continue
  }
  vt_swap $buffer $to
  set trial [port_deviations clk $port_pins]
  set trial_worst [worst_port_deviation $trial]
  set line [format "  %s: %+.1f ps, %s to %s; worst %.1f ps, was %.1f" [$buffer getName] $value $from $to $trial_worst $worst]
  if {$trial_worst < $worst} {
    puts $report "$line, kept"
    set worst $trial_worst
  } else {
    puts $report "$line, undone"
    vt_swap $buffer $from
  }
}

# CLOCK PIN SLEW AT TT
# The drivers of clock pins over 59 ps at TT, against sign-off's 60 ps, take the next faster
# flavour, twice at most. The check runs in a TT session of its own on the database written
# so far, since the wires are unchanged.
proc slew_check {round} {
  global build
  write_db $build/6_final.odb
  set list $build/reports/6_clock_slew_$round.txt
  exec env SLEW_DB=$build/6_final.odb SLEW_SPEF=$build/6_repair.spef SLEW_LIMIT=59 SLEW_OUT=$list \
    openroad -exit -no_init -threads $::env(THREADS) flow/clock_slew.tcl >@ stdout 2>@ stderr
  set channel [open $list]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  foreach line [slew_check $round] {
    if {[regexp {^pin (\S+) ([\d.]+) (\S+)$} $line -> pin slew driver]} {
      puts $report "  round $round: $pin $slew ps, driver $driver"
      if {$driver ni $drivers} {
        lappend drivers $driver
      }
    } elseif {[regexp {^worst ([\d.]+)$} $line -> slew]} {
      puts $report [format "round %d: worst clock pin slew at TT %.1f ps" $round $slew]
    } else {
      error "clock_vt: unread line: $line"
    }
  }
  if {![llength $drivers] || $round == 3} {
    break
  }
  foreach name $drivers {
    set inst [$block findInst $name]
    set from [[$inst getMaster] getName]
    set to [vt_step $inst 1]
    if {$to eq ""} {
      puts $report "  $name: no faster flavour of $from, left"
    } else {
      vt_swap $inst $to
      puts $report "  $name: $from to $to"
    }
  }
}
report_port_deviations $report "after" [port_deviations clk $port_pins]
close $report

write_db $build/6_final.odb
write_verilog $build/6_final.v

# RESULT
eco_extract $build/6_final.odb $build/6_final.spef
report_stage 6_final
utl::redirectFileBegin $build/reports/6_final_hold.rpt
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -violators
utl::redirectFileEnd
