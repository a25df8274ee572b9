# SRAM CLOCK LEADS
# The tree builder gives the SRAMs a macro tree of their own, clocked well away from the
# registers around them. Their clock pins are taken off before the tree and joined to the
# register tree afterwards, through a lead buffer for each macro. The lead against the
# registers that launch the macro's inputs is measured at FF, where buffers are fastest.

proc is_sram {inst} {
  expr {[[$inst getMaster] getType] eq "BLOCK"}
}

proc disconnect_sram_clocks {} {
  set clock_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_sram $inst]} {
      continue
    }
    set iterm [$inst findITerm clk]
    dict set clock_nets [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
  }
  return $clock_nets
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  return [list $x $y]
}

# Lead at FF in ps: the early clock arrival at the registers that launch the macro's inputs
# minus that at the macro's clock pin, worst over its input pins. Registers whose clock pin
# is in skip_pins are not counted; with none left the lead is empty.
proc sram_lead {name {skip_pins {}}} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_full_name $pin] ne "$name/clk"} {
      lappend pins $pin
    }
  }
  set launch_pins {}
  foreach path_end [find_timing_paths -path_delay min -to $pins -corner FF \
                      -group_path_count [llength $pins] -endpoint_path_count 1] {
    foreach pin [lreverse [[$path_end path] pins]] {
      if {[get_property $pin is_register_clock]} {
        lappend launch_pins [get_full_name $pin]
        break
      }
    }
  }

  # Arrivals are read only once the path ends are done with, since a timing update frees them.
  set macro_arrival [get_property [get_pins $name/clk] arrival_min_rise]
  set lead ""
  foreach pin [lsort -unique $launch_pins] {
    if {$pin in $skip_pins} {
      continue
    }
    set pin_lead [expr {[get_property [get_pins $pin] arrival_min_rise] - $macro_arrival}]
    if {$lead eq "" || $pin_lead < $lead} {
      set lead $pin_lead
    }
  }
  if {$lead eq "" && ![llength $skip_pins]} {
    error "no register-launched hold path into $name"
  }
  return $lead
}

proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc place_at {inst xy} {
  lassign $xy x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc new_buffer {name master input output xy} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  reconnect [$inst findITerm A] $input
  reconnect [$inst findITerm Y] $output
  place_at $inst $xy
  return $inst
}

proc measure_lead {name} {
  estimate_parasitics -placement
  return [sram_lead $name]
}

# Each macro gets a lead buffer beside its clock pin, fed from its own clock gate's output.
# Taps deeper in the gate's register branch gave less lead in every case, since the long
# wire from the tap costs more than the levels it skips. The gate itself is upsized,
# because an ICGx1 driving the wires to the macros gave 370 ps of slew at SS. Where the
# gate output gives more than the maximum lead, delay buffers go in series.
proc connect_sram_clocks {clock_nets buffer_master delay_master gate_size min_lead max_lead report} {
  set block [ord::get_db_block]
  foreach net_name [lsort -unique [dict values $clock_nets]] {
    set gate [[[$block findNet $net_name] getFirstOutput] getInst]
    set master [[$gate getMaster] getName]
    if {[string match ICG* $master]} {
      regsub {^ICGx[0-9p]+(DC)?} $master $gate_size sized
      $gate swapMaster [[ord::get_db] findMaster $sized]
    }
  }
  set out [open $report w]
  puts $out [format "%-34s %-44s %5s %8s" macro tap delay lead_ff]
  foreach {name net_name} $clock_nets {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm clk]
    set xy [iterm_xy $clock_pin]

    set lead_net [odb::dbNet_create $block ${name}_clk_lead]
    $lead_net setSigType CLOCK
    $clock_pin connect $lead_net
    set tap_net [$block findNet $net_name]
    set lead_buffer [new_buffer ${name}_clk_lead_buf $buffer_master $tap_net $lead_net $xy]

    set lead [measure_lead $name]

    set delays 0
    set feed $tap_net
    while {$lead > $max_lead && $delays < 8} {
      set delay_net [odb::dbNet_create $block ${name}_clk_delay$delays]
      $delay_net setSigType CLOCK
      set delay_buffer [new_buffer ${name}_clk_delay_buf$delays $delay_master $feed $delay_net $xy]
      reconnect [$lead_buffer findITerm A] $delay_net
      set next_lead [measure_lead $name]
      if {$next_lead < $min_lead} {
        reconnect [$lead_buffer findITerm A] $feed
        odb::dbInst_destroy $delay_buffer
        odb::dbNet_destroy $delay_net
        break
      }
      set feed $delay_net
      set lead $next_lead
      incr delays
    }
    puts $out [format "%-34s %-44s %5d %8.1f" $name [$tap_net getName] $delays $lead]
    puts [format "SRAM clock %s: tap %s, %d delay buffers, lead %.1f ps at FF" $name [$tap_net getName] $delays $lead]
  }
  close $out
}

# PORT REGISTERS
# Registers on a path from a data input or to an output keep the mean arrival of the
# register tree, within the port skew bound. The inputs that are held constant in
# functional mode (scan enable, test mode) and the reset ports, which reach only the
# synchronizers and the shift-mode bypass, are left out by the caller.
proc port_register_clock_pins {skip_ports} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && $name ni $skip_ports} {
      lappend inputs $port
    }
  }
  set pins {}
  foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled] \
                 [get_fanin -to [all_outputs] -flat -startpoints_only -trace_arcs enabled]] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin ne "" && ![string match ICG* [get_property $cell ref_name]]} {
      lappend pins [get_full_name $clock_pin]
    }
  }
  return [lsort -unique $pins]
}

# LAUNCH REGISTER DELAY
# Where the gate output still reaches a macro too late, the registers that launch its
# inputs are moved behind a delay buffer on their own leaf, one level a round, until the
# macro has its minimum lead at FF. Those registers then capture later too, so their own
# inputs take the hold repair that the macro's pins would otherwise need. Port registers
# are left where they are: four levels took u_ramp.stall 109 ps past the mean at SS,
# against a port skew bound of 44.4 ps. Their paths into a macro meet its hold through
# delay cells on the data side instead, from the hold repair that follows.
proc launch_clock_pins {name min_lead} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_full_name $pin] ne "$name/clk"} {
      lappend pins $pin
    }
  }
  set launch_pins {}
  foreach path_end [find_timing_paths -path_delay min -to $pins -corner FF \
                      -group_path_count [expr {4 * [llength $pins]}] -endpoint_path_count 4 \
                      -unique_paths_to_endpoint] {
    foreach pin [lreverse [[$path_end path] pins]] {
      if {[get_property $pin is_register_clock]} {
        lappend launch_pins [get_full_name $pin]
        break
      }
    }
  }
  set macro_arrival [get_property [get_pins $name/clk] arrival_min_rise]
  set late {}
  foreach pin [lsort -unique $launch_pins] {
    if {[get_property [get_pins $pin] arrival_min_rise] - $macro_arrival < $min_lead} {
      lappend late $pin
    }
  }
  return $late
}

proc delay_sram_launch {macros min_lead delay_master rounds fixed_pins report} {
  set out [open $report w]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set late {}
    set kept {}
    foreach name $macros {
      foreach pin [launch_clock_pins $name $min_lead] {
        if {$pin in $fixed_pins} {
          lappend kept $pin
        } else {
          lappend late $pin
        }
      }
    }
    set late [lsort -unique $late]
    set kept [lsort -unique $kept]
    puts $out [format "round %d: %d port registers launch into a macro with less lead, left undelayed" \
      $round [llength $kept]]
    if {![llength $late]} {
      break
    }
    set by_net {}
    foreach pin $late {
      dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    }
    set count 0
    dict for {net pins} $by_net {
      incr count
      insert_buffer -buffer_cell $delay_master -load_pins [get_pins $pins] \
        -buffer_name sram_launch_delay_${round}_$count -net_name sram_launch_clk_${round}_$count
    }
    detailed_placement
    puts $out [format "round %d: %d launch registers on %d leaf nets delayed" $round [llength $late] $count]
  }
  estimate_parasitics -placement
  foreach name $macros {
    set other [sram_lead $name $fixed_pins]
    set other [expr {$other eq "" ? "none" : [format "%.1f ps" $other]}]
    set line [format "%-34s lead %.1f ps at FF, %s without port registers" $name [sram_lead $name] $other]
    puts $out $line
    puts "SRAM launch delay: $line"
  }
  close $out
}
