# PORT REGISTER LEAVES
# Port registers must stay near the mean clock arrival of all registers at every corner.
# The tree builder balances the tree as a whole, and the global routes put the output
# stream registers, on the ramp's gated branch, 46 ps past the mean at SS and 53 ps at FF,
# where placement estimates had them early. A leaf that holds a port register later than
# the bound is fed from one level further up its branch: its buffer's input moves from the
# net of the buffer that drives it to that buffer's own input net. The whole leaf moves,
# so the other registers on it come earlier too, and the repair that follows takes them in.
# Arrivals are read from the global routes, midway between early and late as the port
# budgets take them. The stage runs in a session of its own ahead of the global route
# stage: in one session, the resizer stopped on the edited clock nets with EST-0104
# (inconsistent parasitics state), and a second full route left pins unrouted.

proc leaf_buffer {pin_name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

# The buffer's input net one level up, or empty where the level above is a clock gate,
# a port or anything but a buffer.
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
  return [[$above findITerm A] getNet]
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

proc raise_port_leaves {clock port_pins bound rounds report} {
  set out [open $report w]
  for {set round 1} {$round <= $rounds} {incr round} {
    set deviations [port_deviations $clock $port_pins]
    report_port_deviations $out "round $round, before" $deviations
    set leaves [dict create]
    dict for {pin corners} $deviations {
      set late 0
      dict for {corner value} $corners {
        if {$value > $bound} {
          set late 1
        }
      }
      if {!$late} {
        continue
      }
      set buffer [leaf_buffer $pin]
      if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        puts $out "  $pin: its leaf is not driven by a buffer, left"
        continue
      }
      dict lappend leaves [$buffer getName] $pin
    }
    if {![dict size $leaves]} {
      break
    }
    global_route -start_incremental
    set block [ord::get_db_block]
    dict for {name pins} $leaves {
      set buffer [$block findInst $name]
      set net [net_above $buffer]
      if {$net eq ""} {
        puts $out "  $name: no buffer above it, left ([llength $pins] port registers)"
        continue
      }
      set from [[[$buffer findITerm A] getNet] getName]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      puts $out "  $name: input from [$net getName], was $from ([llength $pins] port registers)"
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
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
