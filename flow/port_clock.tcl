# PORT REGISTER LEAVES
# Port registers must stay near the mean clock arrival of all registers at every corner.
# On the global routes the output stream registers, at the east end of the ramp's branch,
# come 46 to 51 ps past the mean, where the placement estimates had them balanced. A leaf
# that holds a port register later than the bound takes its input from the tree net of its
# own branch whose arrival, with the new wire counted, brings it nearest the mean. Moving
# a whole leaf one level up instead gained a buffer and a long wire at once, and left
# u_ramp.m_axis_tuser[7] 48.1 ps early at sign-off. Arrivals are read from the global
# routes, midway between early and late as the port budgets take them. The stage runs in
# a session of its own ahead of the global route stage: in one session, the resizer
# stopped on the edited clock nets with EST-0104 (inconsistent parasitics state), and a
# second full route left pins unrouted.

proc leaf_buffer {pin_name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

# The buffer's input net one level up, or empty where the level above is a clock gate,
# a port, anything but a buffer, or a leaf net.
proc net_above {buffer} {
  set input [[$buffer findITerm A] getNet]
  set driver [$input getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set above [$driver getInst]
  if {![string match BUF* [[$above getMaster] getName]]} {
    return ""
  }
  set net [[$above findITerm A] getNet]
  if {[is_leaf_net $net]} {
    return ""
  }
  return $net
}

# A leaf net clocks at least as many registers and macros directly as it feeds buffers, as
# the clock targets count it. A net with a stray register that the tree stage has not yet
# moved stays a tap. A buffer hung on a leaf net would delay its registers by a buffer against
# that leaf, so no stage takes one as a tap.
proc is_leaf_net {net} {
  set sinks 0
  set buffers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB)} [$master getName]] && $pin eq "A"} {
      incr buffers
    } elseif {[string equal -nocase $pin clk] && ![string match ICG* [$master getName]]} {
      incr sinks
    }
  }
  expr {$sinks > 0 && $sinks >= $buffers}
}

# Buffers with register or macro sinks whose input comes from a leaf net, as text lines.
proc leaves_on_leaves {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input ne "NULL" && $output ne "NULL" && [is_leaf_net $output] && [is_leaf_net $input]} {
      lappend found "[$inst getName] on [$input getName]"
    }
  }
  return $found
}

proc check_leaf_taps {stage} {
  set found [leaves_on_leaves]
  if {[llength $found]} {
    error "$stage: [llength $found] leaf buffers take a leaf net:\n[join [lrange $found 0 9] \n]"
  }
  puts "$stage: no leaf buffer takes a leaf net"
}

# Deviation from the mean in ps at each corner, for the port registers on one clock.
proc port_deviations {clock port_pins} {
  lassign [::clock_arrival::measure $clock] name pins means
  set deviations [dict create]
  dict for {pin corners} $pins {
    set pin_name [get_full_name $pin]
    if {$pin_name ni $port_pins} {
      continue
    }
    dict for {corner time} $corners {
      dict set deviations $pin_name $corner \
        [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
    }
  }
  return $deviations
}

proc report_port_deviations {out label deviations} {
  set worst [dict create]
  dict for {pin corners} $deviations {
    dict for {corner value} $corners {
      if {![dict exists $worst $corner] || abs($value) > abs([lindex [dict get $worst $corner] 0])} {
        dict set worst $corner [list $value $pin]
      }
    }
  }
  dict for {corner entry} $worst {
    lassign $entry value pin
    set line [format "%s: %d port registers, worst at %s %+.1f ps (%s)" $label [dict size $deviations] $corner $value $pin]
    puts $out $line
    puts "Port clock: $line"
  }
}

proc tree_nets_of_branch {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend found $output
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# The net at the top of a gated branch, below its gate, or the root net.
proc branch_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The largest deviation from the mean, either way, over the port registers and corners.
proc worst_port_deviation {deviations} {
  set worst 0.0
  dict for {pin corners} $deviations {
    dict for {corner value} $corners {
      set worst [expr {max($worst, abs($value))}]
    }
  }
  return $worst
}

# The tree net of the leaf's branch whose arrival, with the new wire counted, lands the leaf
# nearest the mean, and that landing; empty where no net lands it nearer than it is. The new
# wire is counted as an Elmore delay at the platform's clock wire rc (0.0514 kohm, that is
# 51.4 ohm, and 0.1445 fF a um) behind about 0.3 kohm of driver, so the product is in ps.
proc best_tap {buffer late} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set here [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
  lassign [$buffer getLocation] x y
  set best ""
  foreach net [tree_nets_of_branch [branch_root $input]] {
    set driver [[$net getFirstOutput] getInst]
    if {$net eq $input || $net eq $output || $driver eq $buffer || [is_leaf_net $net]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set length [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($units)}]
    set wire [expr {0.5 * 0.0514 * 0.1445 * $length * $length + 0.3 * 0.1445 * $length}]
    set there [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    set landing [expr {$late - ($here - $there) + $wire}]
    if {$best eq "" || abs($landing) < abs([lindex $best 1])} {
      set best [list $net $landing]
    }
  }
  if {$best ne "" && abs([lindex $best 1]) >= $late} {
    return ""
  }
  return $best
}

# Connects the buffer's input to the net and routes the change on the global routes.
proc retap_leaf {buffer net} {
  global_route -start_incremental
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  # Only the estimates read these routes: the global route stage routes every net again.
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

# One leaf at a time, latest first: the leaf takes its best tap, the arrivals are measured
# again on the global routes, and the move stays only if the worst port register, early or
# late at either corner, comes nearer the mean; otherwise the leaf goes back. Leaves that
# move together onto one upstream net load it enough to make the worst register later.
proc retap_port_leaves {clock port_pins bound report} {
  set out [open $report w]
  set deviations [port_deviations $clock $port_pins]
  report_port_deviations $out "before" $deviations
  set worst [worst_port_deviation $deviations]
  set block [ord::get_db_block]
  set done {}
  while {1} {
    set leaves [dict create]
    dict for {pin corners} $deviations {
      set buffer [leaf_buffer $pin]
      if {[dict get $corners SS] > $bound && $buffer ne "" && [string match BUF* [[$buffer getMaster] getName]]
          && [$buffer getName] ni $done} {
        dict lappend leaves [$buffer getName] [dict get $corners SS]
      }
    }
    if {![dict size $leaves]} {
      break
    }
    set name ""
    dict for {leaf lates} $leaves {
      set late [tcl::mathfunc::max {*}$lates]
      if {$name eq "" || $late > $latest} {
        set name $leaf
        set latest $late
      }
    }
    lappend done $name
    set buffer [$block findInst $name]
    set best [best_tap $buffer $latest]
    if {$best eq ""} {
      puts $out [format "  %s: %+.1f ps, no better tap" $name $latest]
      continue
    }
    lassign $best net landing
    set from [[$buffer findITerm A] getNet]
    retap_leaf $buffer $net
    set trial [port_deviations $clock $port_pins]
    set trial_worst [worst_port_deviation $trial]
    set line [format "  %s: %+.1f ps, input from %s (estimate %+.1f ps), was %s; worst %.1f ps, was %.1f" \
      $name $latest [$net getName] $landing [$from getName] $trial_worst $worst]
    if {$trial_worst < $worst} {
      puts $out "$line, kept"
      set deviations $trial
      set worst $trial_worst
    } else {
      puts $out "$line, undone"
      retap_leaf $buffer $from
    }
  }
  report_port_deviations $out "after" [port_deviations $clock $port_pins]
  close $out
}

# Global route layer adjustments, for this stage and the global route stage.
# M2 and M3 carry the cells' pin access, so they keep more of their tracks in reserve.
proc set_routing_adjustments {} {
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.2
}

# LATE LEAVES AND BRANCHES
# Late arrival at SS of every register clock pin on the clock, macros aside.
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} {
      lappend arrivals $pin [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

# STRAY REGISTERS
# The tree builder leaves a register now and then on a branch net, beside the buffers of the
# level below, where it is clocked one or more levels early: on one placement a register
# of the ungated branch sat on a level-1 net, 65 ps before the next earliest at SS. Each one
# moves to the leaf net of its branch whose buffer stands nearest it.
proc hang_stray_registers {report} {
  set out [open $report w]
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set clock_pin [$inst findITerm CLK]
    if {[string match ICG* $master] || [[$inst getMaster] isBlock] || $clock_pin eq "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [is_leaf_net $net]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf [tree_nets_of_branch [branch_root $net]] {
      if {![is_leaf_net $leaf]} {
        continue
      }
      lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $leaf $distance]
      }
    }
    if {$best eq ""} {
      puts $out "  [$inst getName] on [$net getName]: no leaf net in its branch, left"
      continue
    }
    $clock_pin disconnect
    $clock_pin connect [lindex $best 0]
    puts $out [format "  %s: from %s to %s, %.1f um from its buffer" [$inst getName] [$net getName] \
                 [[lindex $best 0] getName] [expr {[lindex $best 1] / double([$block getDbUnitsPerMicron])}]]
    incr moved
  }
  puts $out "$moved registers moved"
  puts "Stray registers: $moved moved"
  close $out
}

# LATE LEAVES
# The tree builder leaves some branches uneven: the ramp's registers spread over 358 to
# 443 ps at SS in the first tree of this structure, against 377 to 409 ps behind the
# buffers' and engine's gates. A leaf whose registers arrive on average more than the
# bound after the mean of all registers is fed from one level up, as for port registers.
# A leaf is never moved onto a gate's output: a trial that did so, in two rounds, loaded
# the window's ICGx1 with extra leaves and missed setup by 135 ps after repair.
#
# Leaves move one at a time, latest first, and a move stays only if the leaf lands nearer
# the mean. A level with its wire can be worth three times the bound, and each leaf raised
# onto a net slows the others on it.
proc leaf_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

proc raise_late_leaves {clock bound report} {
  set out [open $report w]
  set total 0.0
  set count 0
  set by_leaf [dict create]
  foreach {pin arrival} [register_arrivals $clock] {
    set total [expr {$total + $arrival}]
    incr count
    set buffer [leaf_buffer [get_full_name $pin]]
    if {$buffer ne "" && [string match BUF* [[$buffer getMaster] getName]]} {
      dict lappend by_leaf [$buffer getName] $pin
    }
  }
  set mean [expr {$total / $count}]
  set order {}
  dict for {name pins} $by_leaf {
    lappend order [list $name [leaf_mean $pins]]
  }
  set raised 0
  foreach entry [lsort -real -decreasing -index 1 $order] {
    set name [lindex $entry 0]
    set pins [dict get $by_leaf $name]
    set before [leaf_mean $pins]
    if {$before <= $mean + $bound} {
      continue
    }
    set buffer [[ord::get_db_block] findInst $name]
    set net [net_above $buffer]
    if {$net ne "" && [$net getFirstOutput] ne "NULL"
        && ![string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
      set net ""
    }
    if {$net eq ""} {
      puts $out [format "  %s: %.1f ps, no buffer above it, left" $name $before]
      continue
    }
    set from [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set after [leaf_mean $pins]
    set line [format "  %s: %.1f ps against a mean of %.1f ps, input from %s: %.1f ps" \
      $name $before $mean [$net getName] $after]
    if {abs($after - $mean) < abs($before - $mean)} {
      puts $out "$line, kept"
      incr raised
    } else {
      puts $out "$line, undone"
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $from
      estimate_parasitics -placement
    }
  }
  puts $out [format "mean %.1f ps, %d leaves raised" $mean $raised]
  puts [format "Late leaves: mean %.1f ps, %d leaves raised" $mean $raised]
  close $out
}

# LATE BRANCHES
# The builder balances a gated branch by delay buffers ahead of its gate, on its own
# estimate. A branch whose registers arrive later than the others by more than the bound
# (median against median) has its gate fed from one level further up.
proc register_gate {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst getName]
  }
  if {[string match BUF* $master]} {
    return [register_gate [[$inst findITerm A] getNet]]
  }
  return ""
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc raise_late_gates {clock bound report} {
  set out [open $report w]
  estimate_parasitics -placement
  set all {}
  set by_gate [dict create]
  foreach {pin arrival} [register_arrivals $clock] {
    lappend all $arrival
    set gate [register_gate [[sta::sta_to_db_pin $pin] getNet]]
    if {$gate ne ""} {
      dict lappend by_gate $gate $arrival
    }
  }
  set overall [median $all]
  dict for {name arrivals} $by_gate {
    set branch [median $arrivals]
    set gate [[ord::get_db_block] findInst $name]
    set clock_net [[$gate findITerm CLK] getNet]
    set driver [$clock_net getFirstOutput]
    if {$branch <= $overall + $bound || $driver eq "NULL"
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts $out [format "%-36s median %.1f ps against %.1f ps, kept" $name $branch $overall]
      continue
    }
    set above [[[$driver getInst] findITerm A] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $above
    puts $out [format "%-36s median %.1f ps against %.1f ps, clock from %s" $name $branch $overall [$above getName]]
    puts [format "Late branch %s: median %.1f ps against %.1f ps, raised" $name $branch $overall]
  }
  estimate_parasitics -placement
  close $out
}
