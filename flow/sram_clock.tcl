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

# MACRO CLOCK GATES
# Each gate that clocks macros gets a twin beside them, with the same enable and test
# enable, whose output clocks the macros alone. Its clock input is taken from the tree a
# set number of buffer levels above the original gate's clock pin, so that the macros see
# the clock ahead of the registers behind the original gate, which launch their inputs.
# The tap stops at the root buffer's output: on the port's own net a twin shares no clock
# path with its registers, so hold at its macros gets no reconvergence credit, and its
# enable is captured earliest of all.
proc tree_net_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [$input getFirstOutput] eq "NULL"} {
      break
    }
    set net $input
  }
  return $net
}

proc tree_depth {net} {
  set depth 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $depth
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return $depth
    }
    incr depth
  }
}

proc macro_gate_groups {clock_nets} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach {name net_name} $clock_nets {
    set driver [[$block findNet $net_name] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "$name is not clocked by a clock gate"
    }
    dict lappend groups [[$driver getInst] getName] $name
  }
  return $groups
}

proc center_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
               [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# The point midway between a row of clock pins lies inside the macros' halo, from where the
# legalizer can move the twin far along the row. Where every macro of the group has its
# clock pin on the same top or bottom edge, the twin goes one row beyond the halo instead,
# if a row stands there. Buffer B's banks face the notch, so their twin stays in a channel.
proc twin_site {macros clock_pins} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [center_of $clock_pins] x y
  set edges {}
  foreach name $macros {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    lassign [iterm_xy [$inst findITerm clk]] pin_x pin_y
    if {[$box yMax] - $pin_y < $pin_y - [$box yMin]} {
      lappend edges [list 1 [$box yMax]]
    } else {
      lappend edges [list -1 [$box yMin]]
    }
  }
  if {[llength [lsort -unique $edges]] != 1} {
    return [list $x $y]
  }
  lassign [lindex $edges 0] side edge
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set beyond [expr {$edge + $side * (int($::env(MACRO_HALO) * $units) + $height)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $beyond && $beyond < [$box yMax]} {
      return [list $x $beyond]
    }
  }
  return [list $x $y]
}

# The tap net carries a tree branch, so the long wire to the twin is driven by a buffer of
# its own beside the tap's driver. With the twins hung on their branches directly, the
# latest register arrived at 471 ps at SS, against 443 ps with the buffers.
proc add_macro_gate {gate_name macros master tap_master buffer_master} {
  set block [ord::get_db_block]
  set gate [$block findInst $gate_name]
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${gate_name}_sram]
  foreach pin {ENA SE} {
    [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set tap_net [odb::dbNet_create $block ${gate_name}_sram_tap]
  $tap_net setSigType CLOCK
  [$twin findITerm CLK] connect $tap_net
  new_buffer ${gate_name}_sram_tap_buf $tap_master [[$gate findITerm CLK] getNet] $tap_net \
    [iterm_xy [$gate findITerm CLK]]
  set net [odb::dbNet_create $block ${gate_name}_sram_clk]
  $net setSigType CLOCK
  [$twin findITerm GCLK] connect $net

  # A macro clock pin takes 25 fF, so each one gets a buffer of its own beside it.
  set clock_pins {}
  foreach name $macros {
    set clock_pin [[$block findInst $name] findITerm clk]
    set lead_net [odb::dbNet_create $block ${name}_clk_lead]
    $lead_net setSigType CLOCK
    reconnect $clock_pin $lead_net
    new_buffer ${name}_clk_lead_buf $buffer_master $net $lead_net [iterm_xy $clock_pin]
    lappend clock_pins $clock_pin
  }
  place_at $twin [twin_site $macros $clock_pins]
  return $twin
}

proc retap_macro_gate {twin levels} {
  set block [ord::get_db_block]
  regsub {_sram$} [$twin getName] {} gate_name
  set gate [$block findInst $gate_name]
  set tap [tree_net_above [[$gate findITerm CLK] getNet] $levels]
  set tap_buffer [$block findInst ${gate_name}_sram_tap_buf]
  reconnect [$tap_buffer findITerm A] $tap
  set driver [$tap getFirstOutput]
  if {$driver ne "NULL"} {
    place_at $tap_buffer [iterm_xy $driver]
  }
}

# The levels above the gate grow one at a time until every macro of the group has the
# minimum lead at FF over its launch registers, or the tap reaches the root. Port
# registers stay at the tree's mean arrival, so they are left out of the lead, and a macro
# fed by port registers alone (the head RAM) does not steer the choice.
proc connect_macro_gates {clock_nets master tap_master buffer_master min_lead max_levels port_pins report} {
  set out [open $report w]
  puts $out [format "%-34s %-30s %6s %6s %8s %8s" gate macro levels depth lead_ff with_ports]
  dict for {gate_name macros} [macro_gate_groups $clock_nets] {
    set twin [add_macro_gate $gate_name $macros $master $tap_master $buffer_master]
    for {set levels 0} {$levels <= $max_levels} {incr levels} {
      retap_macro_gate $twin $levels
      estimate_parasitics -placement
      set leads [lmap name $macros {sram_lead $name $port_pins}]
      set counted [lsearch -all -inline -not -exact $leads ""]
      if {![llength $counted] || [tcl::mathfunc::min {*}$counted] >= $min_lead} {
        break
      }
    }
    if {$levels > $max_levels} {
      set levels $max_levels
    }
    set depth [tree_depth [[$twin findITerm CLK] getNet]]
    foreach name $macros lead $leads {
      set with_ports [sram_lead $name]
      set lead_text [expr {$lead eq "" ? "none" : [format %.1f $lead]}]
      puts $out [format "%-34s %-30s %6d %6d %8s %8.1f" $gate_name $name $levels $depth $lead_text $with_ports]
      puts [format "Macro gate %s: %s, %d levels up, lead %s ps at FF" $gate_name $name $levels $lead_text]
    }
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

# CLOCK GATE ENABLES
# A gate's enable is launched by registers at the full insertion delay and captured at the
# gate's own clock pin, which sits higher in the tree, so each enable path loses that skew.
# The reset port's path is held by a maximum delay of its own and is left out here.
proc report_gate_enables {report} {
  set out [open $report w]
  puts $out [format "%-40s %-52s %8s %8s %8s %8s" gate launch launch_ss capture_ss skew slack]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set worst ""
    foreach path_end [find_timing_paths -path_delay max -to [get_pins $name/ENA] \
                        -group_path_count 50 -endpoint_path_count 50] {
      set launch ""
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_register_clock]} {
          set launch [get_full_name $pin]
          break
        }
      }
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$launch ne "" && ($worst eq "" || $slack < [lindex $worst 1])} {
        set worst [list $launch $slack]
      }
    }
    set capture [get_property [get_pins $name/CLK] arrival_max_rise]
    if {$worst eq ""} {
      puts $out [format "%-40s %-52s %8s %8.1f" $name "no register-launched path" - $capture]
      continue
    }
    lassign $worst launch slack
    set launch_arrival [get_property [get_pins $launch] arrival_max_rise]
    puts $out [format "%-40s %-52s %8.1f %8.1f %8.1f %8.1f" $name $launch $launch_arrival $capture \
      [expr {$launch_arrival - $capture}] $slack]
  }
  close $out
}
