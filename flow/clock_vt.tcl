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
# A cell takes another threshold voltage here and nothing else changes: the three flavours
# share one layout, so the routed wires and their extraction stay valid.
eco_extract $build/6_repair.odb $build/6_repair.spef
set ::clock_tree_built 1
read_stage_constraints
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

proc timing_floors {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

proc report_floors {label} {
  global report
  lassign [timing_floors] setup hold
  puts $report [format "%s: setup at SS %.1f ps, hold at FF %.1f ps" $label $setup $hold]
}

# SETUP ON THE DATA PATHS
# While setup at SS is under a margin, one cell of the worst path takes the next faster
# flavour of the same cell: of the path's logic cells, the one whose swap leaves the best
# setup with hold at FF above its floor. Registers and clock cells are left to the clock
# swaps, and nothing is added, moved or resized.
proc data_path_cells {} {
  set names {}
  foreach path_end [lrange [find_timing_paths -path_delay max -corner SS -sort_by_slack] 0 0] {
    foreach pin [[$path_end path] pins] {
      set name [string map {\\ ""} [get_full_name $pin]]
      set slash [string last / $name]
      if {$slash > 0} {
        lappend names [string range $name 0 [expr {$slash - 1}]]
      }
    }
  }
  set cells {}
  foreach name [lsort -unique $names] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} {
      lappend cells $inst
    }
  }
  return $cells
}

proc data_vt_step {label margin hold_floor} {
  global report
  lassign [timing_floors] setup hold
  set floor [expr {min($hold, $hold_floor)}]
  set swaps 0
  for {set round 1} {$round <= 100 && $setup < $margin} {incr round} {
    set best ""
    set best_setup $setup
    foreach inst [data_path_cells] {
      set from [[$inst getMaster] getName]
      set to [vt_step $inst 1]
      if {$to eq ""} {
        continue
      }
      vt_swap $inst $to
      lassign [timing_floors] trial_setup trial_hold
      vt_swap $inst $from
      if {$trial_hold >= $floor && $trial_setup > $best_setup + 0.05} {
        set best [list $inst $from $to $trial_hold]
        set best_setup $trial_setup
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best inst from to trial_hold
    vt_swap $inst $to
    puts $report [format "  %s: %s %s to %s; setup %.1f ps, hold %.1f ps" \
      $label [$inst getName] $from $to $best_setup $trial_hold]
    set setup $best_setup
    incr swaps
  }
  lassign [timing_floors] setup hold
  puts $report [format "%s: %d cells to a faster flavour for a setup margin of %.1f ps; setup at SS %.1f ps, hold at FF %.1f ps" \
    $label $swaps $margin $setup $hold]
}

# The clock swaps below keep setup at SS above the release floor. The data paths first take
# the floor and the room those swaps may spend: 15 ps, about what two swaps on the branch of
# the critical path's capture register cost.
set hold_floor 3.0
report_floors "routed"
data_vt_step "data paths" [expr {$release_setup_floor + 15.0}] $hold_floor

# PORT REGISTER LEAVES
# The worst port register's leaf takes the next slower flavour if early, or the next faster
# one if late, and failing that a buffer above a late leaf takes the faster one. A swap stays
# only if the port registers' total excess over the bound falls and setup and hold keep
# their floors. Several leaves can share the worst deviation, so the worst alone cannot
# judge one leaf's swap. On the extracted wires these arrivals equal sign-off's to 0.1 ps,
# so 40 ps against its 44.4 ps leaves a small margin.

# The leaf buffer of a register clock pin and the buffers above it, up to its gate.
proc buffers_above {pin_name} {
  set buffers {}
  set buffer [leaf_buffer $pin_name]
  while {$buffer ne "" && [string match BUF* [[$buffer getMaster] getName]]} {
    lappend buffers $buffer
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    set buffer [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
  }
  return $buffers
}

proc port_excess {deviations bound} {
  set excess 0.0
  dict for {pin corners} $deviations {
    dict for {corner value} $corners {
      set excess [expr {$excess + max(0.0, abs($value) - $bound)}]
    }
  }
  return $excess
}

proc worst_port_pin {deviations} {
  set worst_pin ""
  set worst_value 0.0
  dict for {pin corners} $deviations {
    dict for {corner value} $corners {
      if {abs($value) > abs($worst_value)} {
        set worst_pin $pin
        set worst_value $value
      }
    }
  }
  list $worst_pin $worst_value
}

set setup_floor $release_setup_floor
set port_bound 40
set port_pins [port_register_clock_pins {scan_en test_mode rst_n apb_presetn}]
set deviations [port_deviations clk $port_pins]
report_port_deviations $report "before" $deviations
set worst [worst_port_deviation $deviations]
set excess [port_excess $deviations $port_bound]
lassign [timing_floors] setup hold
set tried {}
for {set round 1} {$round <= 24 && $worst > $port_bound} {incr round} {
  lassign [worst_port_pin $deviations] pin value
  if {$value > 0} {
    set candidates [lmap buffer [buffers_above $pin] {list $buffer 1}]
  } else {
    set candidates [list [list [leaf_buffer $pin] -1]]
  }
  set kept 0
  foreach candidate $candidates {
    lassign $candidate buffer step
    if {$buffer eq ""} {
      continue
    }
    set from [[$buffer getMaster] getName]
    set to [vt_step $buffer $step]
    if {$to eq "" || [list [$buffer getName] $to] in $tried} {
      continue
    }
    lappend tried [list [$buffer getName] $to]
    vt_swap $buffer $to
    set trial [port_deviations clk $port_pins]
    set trial_excess [port_excess $trial $port_bound]
    set trial_worst [worst_port_deviation $trial]
    lassign [timing_floors] trial_setup trial_hold
    set line [format "  %s: %+.1f ps, %s to %s; worst %.1f ps, was %.1f; excess %.1f ps, was %.1f; setup %.1f, hold %.1f ps" \
      [$buffer getName] $value $from $to $trial_worst $worst $trial_excess $excess $trial_setup $trial_hold]
    if {$trial_excess < $excess && $trial_setup >= min($setup, $setup_floor) && $trial_hold >= min($hold, $hold_floor)} {
      puts $report "$line, kept"
      set deviations $trial
      set worst $trial_worst
      set excess $trial_excess
      set setup $trial_setup
      set hold $trial_hold
      set kept 1
      break
    }
    puts $report "$line, undone"
    vt_swap $buffer $from
  }
  if {!$kept} {
    break
  }
}

# CLOCK SKEW
# The latest leaf takes a faster flavour, or failing that a buffer above it, and the
# earliest leaf, or failing that a buffer above it, a slower one, first at the corner further
# over its limit and then at the other. A swap stays only if skew falls at one corner without growing
# at the other, the port registers stay within their bound, and neither setup at SS nor hold
# at FF falls below its floor. Skew is taken over the registers' arrivals as measured for
# the port registers, macros aside.
proc register_skews {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set skews [dict create]
  set ends [dict create]
  dict for {pin corners} $pins {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    dict for {corner time} $corners {
      set value [sta::time_sta_ui $time]
      if {![dict exists $ends $corner]} {
        dict set ends $corner [list $value $pin $value $pin]
      }
      lassign [dict get $ends $corner] low low_pin high high_pin
      if {$value < $low} {
        set low $value
        set low_pin $pin
      }
      if {$value > $high} {
        set high $value
        set high_pin $pin
      }
      dict set ends $corner [list $low $low_pin $high $high_pin]
    }
  }
  dict for {corner entry} $ends {
    lassign $entry low low_pin high high_pin
    dict set skews $corner [list [expr {$high - $low}] [get_full_name $low_pin] [get_full_name $high_pin]]
  }
  return $skews
}

report_floors "port register leaves"
# Skews and the worst port register are compared in tenths of a picosecond, as they are
# reported.
proc tenths {value} {
  expr {round($value * 10.0)}
}

# A skew swap may take the worst port register to 2 ps under sign-off's 44.4 ps, twenty
# times the 0.1 ps to which these arrivals equal sign-off's. A swap that speeds a leaf moves
# the port registers' mean as well, so a bound at the port step's 40 ps, which that step
# already leaves exceeded by a few tenths, refuses nearly every skew swap by 0.1 ps.
set skew_port_bound 42.4
set skew_limits {SS 80.0 FF 60.0}
set skews [register_skews clk]
dict for {corner entry} $skews {
  puts $report [format "skew before: %s %.1f ps, %s to %s" $corner {*}$entry]
}
set tried {}
for {set round 1} {$round <= 24} {incr round} {
  if {[lindex [dict get $skews SS] 0] <= [dict get $skew_limits SS]
      && [lindex [dict get $skews FF] 0] <= [dict get $skew_limits FF]} {
    break
  }
  set order {}
  dict for {corner limit} $skew_limits {
    lappend order [list [expr {[lindex [dict get $skews $corner] 0] - $limit}] $corner]
  }
  set candidates {}
  foreach entry [lsort -real -decreasing -index 0 $order] {
    lassign [dict get $skews [lindex $entry 1]] - early late
    foreach buffer [buffers_above $late] {
      lappend candidates [list $buffer 1]
    }
    foreach buffer [buffers_above $early] {
      lappend candidates [list $buffer -1]
    }
  }
  set kept 0
  foreach candidate $candidates {
    lassign $candidate buffer step
    set from [[$buffer getMaster] getName]
    set to [vt_step $buffer $step]
    if {$to eq "" || [list [$buffer getName] $to] in $tried} {
      continue
    }
    lappend tried [list [$buffer getName] $to]
    vt_swap $buffer $to
    set trial [register_skews clk]
    set trial_ports [worst_port_deviation [port_deviations clk $port_pins]]
    lassign [timing_floors] trial_setup trial_hold
    set line [format "  %s: %s to %s; skew SS %.1f, FF %.1f ps; port %.1f ps; setup %.1f, hold %.1f ps" \
      [$buffer getName] $from $to [lindex [dict get $trial SS] 0] [lindex [dict get $trial FF] 0] \
      $trial_ports $trial_setup $trial_hold]
    set ss [tenths [lindex [dict get $trial SS] 0]]
    set ff [tenths [lindex [dict get $trial FF] 0]]
    set old_ss [tenths [lindex [dict get $skews SS] 0]]
    set old_ff [tenths [lindex [dict get $skews FF] 0]]
    if {$ss <= $old_ss && $ff <= $old_ff && ($ss < $old_ss || $ff < $old_ff)
        && [tenths $trial_ports] <= [tenths [expr {max($skew_port_bound, $worst)}]]
        && $trial_setup >= min($setup, $setup_floor) && $trial_hold >= min($hold, $hold_floor)} {
      puts $report "$line, kept"
      set skews $trial
      set worst $trial_ports
      set setup $trial_setup
      set hold $trial_hold
      set kept 1
      break
    }
    puts $report "$line, undone"
    vt_swap $buffer $from
  }
  if {!$kept} {
    break
  }
}
dict for {corner entry} $skews {
  puts $report [format "skew after: %s %.1f ps, %s to %s" $corner {*}$entry]
}
report_floors "clock skew"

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
report_floors "clock pin slew"
report_port_deviations $report "after" [port_deviations clk $port_pins]

# The slew swaps keep no setup floor, so the data paths take the release floor again.
data_vt_step "data paths again" $release_setup_floor $hold_floor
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
