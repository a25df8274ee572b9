source flow/common.tcl
source flow/corners.tcl
source scripts/checks.tcl
source flow/sram_clock.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc note {text} {
  puts "NOTE $text"
}

proc ps {value} {
  return [format "%.1f ps" $value]
}

# INPUTS
set db_file [setting CHECK_DB $build/6_final.odb]
set spef_files [dict create]
foreach corner {SS FF} {
  set spef [setting CHECK_SPEF_$corner ""]
  if {$spef ne ""} {
    dict set spef_files $corner $spef
  }
}
set problems {}
if {![file readable $db_file]} {
  lappend problems "$db_file cannot be read"
}
if {[dict size $spef_files] == 1} {
  lappend problems "SPEF is given for [dict keys $spef_files] only, and both corners need one"
}
dict for {corner spef} $spef_files {
  if {![file readable $spef]} {
    lappend problems "$spef cannot be read"
  }
}
if {[llength $problems]} {
  result "inputs" $problems
  finish
}

# DESIGN
read_corner_libraries
read_db $db_file
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_flow_options
set block [ord::get_db_block]

# Both corners share one session. That is sound only without generated clocks, whose
# latency would then mix the corners.
set generated {}
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    lappend generated [get_name $clock]
  }
}
if {[llength $generated]} {
  result "corners SS and FF in one session" [list "generated clocks [join $generated {, }] mix the corners' latency"]
  finish
}
note "database $db_file, corners SS and FF in one session (no generated clocks)"

# PARASITICS
if {[dict size $spef_files]} {
  dict for {corner spef} $spef_files {
    read_spef -corner $corner $spef
  }
  note "parasitics from SPEF, [dict get $spef_files SS] at SS and [dict get $spef_files FF] at FF"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  note "parasitics estimated from the global routes"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  note "parasitics estimated from placement, clock wires as M5"
}
sta::find_requireds

# CLOCK ARRIVALS
# A pin's arrival is taken midway between its early and late clock paths, which removes
# the 5% derate, so leads and skews are plain tree delays. Corner and clock are read from
# the path's tag, because a path has no accessor for either.
proc clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set sides [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        dict set sides $clock $corner $side [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  set arrivals [dict create]
  dict for {clock corners} $sides {
    dict for {corner times} $corners {
      if {[dict size $times] == 2} {
        dict set arrivals $clock $corner [expr {([dict get $times min] + [dict get $times max]) / 2.0}]
      }
    }
  }
  return $arrivals
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# CLOCK GATE GROUPS
# Walks back from a register's clock net through the tree's buffers and inverters to the
# nearest clock gate, or to the port for an ungated register.
proc clock_gate {net} {
  global gate_of_net
  set name [$net getName]
  if {[info exists gate_of_net($name)]} {
    return $gate_of_net($name)
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set gate ungated
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$inst getName]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set gate [clock_gate [[$inst findITerm A] getNet]]
    } else {
      set gate "driven by [$inst getName]"
    }
  }
  set gate_of_net($name) $gate
  return $gate
}

# REGISTERS
set clock_names [lmap clock [all_clocks] {get_name $clock}]
set macro_pins {}
set arrival [dict create]
set gate_of_register [dict create]
set net_of_register [dict create]
set sink_nets [dict create]
set unconnected {}
set unmeasured {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set net [[sta::sta_to_db_pin $pin] getNet]
  set name [get_full_name $pin]
  if {$net eq "NULL"} {
    lappend unconnected $name
    continue
  }
  dict incr sink_nets [$net getName]
  if {[[$inst getMaster] isBlock]} {
    dict set macro_pins [$inst getName] $pin
    continue
  }
  dict set net_of_register $name $net
  dict set gate_of_register $name [clock_gate $net]
  set complete 0
  dict for {clock corners} [clock_arrivals $pin] {
    if {[dict exists $corners SS] && [dict exists $corners FF]} {
      dict set arrival $clock $name $corners
      set complete 1
    }
  }
  if {!$complete} {
    lappend unmeasured [get_full_name $pin]
  }
}
set problems {}
if {[llength $unconnected]} {
  lappend problems "[llength $unconnected] register or macro clock pins are on no net"
  lappend problems {*}[lrange $unconnected 0 9]
}
if {[llength $unmeasured]} {
  lappend problems "[llength $unmeasured] register clock pins have no propagated rising arrival at SS and FF"
  lappend problems {*}[lrange $unmeasured 0 9]
}
foreach clock $clock_names {
  if {![dict exists $arrival $clock]} {
    lappend problems "no register is clocked by $clock"
  }
}
result "clock arrivals at [dict size $gate_of_register] registers" $problems

# INSERTION DELAY AND SKEW
note "arrivals are midway between the early and late clock paths, without the derate"
set judged_clock clk
dict for {clock pins} $arrival {
  set values [dict create]
  set groups [dict create]
  dict for {name corners} $pins {
    set gate [dict get $gate_of_register $name]
    foreach corner {SS FF} {
      dict lappend values $corner [dict get $corners $corner]
      dict lappend groups [list $gate $corner] [dict get $corners $corner]
    }
  }
  foreach corner {SS FF} {
    lassign [summary [dict get $values $corner]] low mean high
    note [format "%s insertion at %s: min %.1f, mean %.1f, max %.1f ps over %d registers" \
      $clock $corner $low $mean $high [dict size $pins]]
  }
  if {$clock ne $judged_clock} {
    foreach corner {SS FF} {
      lassign [summary [dict get $values $corner]] low mean high
      note "$clock skew at $corner: [ps [expr {$high - $low}]]"
    }
  }
  foreach gate [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]] {
    set skews {}
    foreach corner {SS FF} {
      set times [dict get $groups [list $gate $corner]]
      lassign [summary $times] low mean high
      lappend skews "$corner [ps [expr {$high - $low}]]"
    }
    set label [expr {$gate eq "ungated" ? "ungated" : "behind $gate"}]
    note "$clock skew $label, [llength $times] registers: [join $skews {, }]"
  }
}

# CLOCK SKEW AND INSERTION LIMITS
# Skew is taken over every register on the clock, port registers and gated branches
# included, since the limits are for the tree as a whole.
set skew_limits [dict create SS 80.0 FF 60.0]  ;# ps
set insertion_limit 400.0                      ;# ps at SS, latest register
if {![dict exists $arrival $judged_clock]} {
  foreach corner {SS FF} {
    result "$judged_clock skew at $corner" [list "no register on $judged_clock has an arrival"]
  }
  result "$judged_clock insertion at SS" [list "no register on $judged_clock has an arrival"]
} else {
  set pins [dict get $arrival $judged_clock]
  set latest_register [dict create]
  foreach corner {SS FF} {
    set earliest ""
    set latest ""
    dict for {name corners} $pins {
      set time [dict get $corners $corner]
      if {$earliest eq "" || $time < [lindex $earliest 1]} {
        set earliest [list $name $time]
      }
      if {$latest eq "" || $time > [lindex $latest 1]} {
        set latest [list $name $time]
      }
    }
    set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
    set limit [dict get $skew_limits $corner]
    set problems {}
    if {$skew > $limit} {
      lappend problems [format "latest %s at %.1f ps, earliest %s at %.1f ps" \
        {*}$latest {*}$earliest]
    }
    result [format "%s skew at %s: %.1f ps over %d registers, limit %.1f ps" \
      $judged_clock $corner $skew [dict size $pins] $limit] $problems
    dict set latest_register $corner $latest
  }
  lassign [dict get $latest_register SS] name insertion
  set problems {}
  if {$insertion > $insertion_limit} {
    lappend problems [format "%s is %.1f ps past the limit" $name [expr {$insertion - $insertion_limit}]]
  }
  result [format "%s insertion at SS: %.1f ps at %s, limit %.1f ps" \
    $judged_clock $insertion $name $insertion_limit] $problems
}

# DELAYED REGISTERS
# A register is delayed when a buffer, or a chain of buffers, hangs it below another leaf:
# a net that clocks at least as many registers and macros directly as it feeds buffers.
# The tree builder can hang a stray register on one of its levels beside ten buffers or
# so, which is not a leaf, and its dummy loads drive nothing, so they are not counted.
# Where every register of a leaf was moved behind the chain, none stays above it, so two or
# more buffers in series below a level of the tree count too. The tree builder's own delay
# buffers stand above its levels.
proc buffer_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [[[$driver getInst] findITerm A] getNet]
}

proc fed_buffers {net} {
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} {
        incr count
      }
    }
  }
  return $count
}

proc delay_above {net} {
  global sink_nets
  set buffers 0
  while {[set input [buffer_input $net]] ne "NULL"} {
    incr buffers
    set name [$input getName]
    set sinks [expr {[dict exists $sink_nets $name] ? [dict get $sink_nets $name] : 0}]
    set fed [fed_buffers $input]
    if {$sinks && $sinks >= $fed} {
      return [list leaf $name $buffers]
    }
    if {$sinks || $fed > 1} {
      if {$buffers > 1 && [buffer_input $input] ne "NULL"} {
        return [list "tree level" $name $buffers]
      }
      return {}
    }
    set net $input
  }
  return {}
}

set delayed_limit 0
set delay_of_net [dict create]
set delayed {}
dict for {name net} $net_of_register {
  set net_name [$net getName]
  if {![dict exists $delay_of_net $net_name]} {
    dict set delay_of_net $net_name [delay_above $net]
  }
  set delay [dict get $delay_of_net $net_name]
  if {[llength $delay]} {
    lassign $delay kind above buffers
    lappend delayed [list $name $buffers "$name on $net_name, $buffers buffers below $kind $above" $net_name]
  }
}
set delayed [lsort -index 0 $delayed]
set delayed [lsort -integer -decreasing -index 1 $delayed]
set problems {}
if {[llength $delayed] > $delayed_limit} {
  foreach entry [lrange $delayed 0 4] {
    lappend problems [lindex $entry 2]
  }
  if {[llength $delayed] > 5} {
    set nets [llength [lsort -unique [lmap entry $delayed {lindex $entry 3}]]]
    lappend problems "... [expr {[llength $delayed] - 5}] more, on $nets nets in all"
  }
}
result [format "delayed registers: %d, limit %d" [llength $delayed] $delayed_limit] $problems

# SRAM CLOCK LEAD, HOLD AND SETUP
# The macros need 50 ps of hold at every corner, and their clock pins are tapped ahead of
# the registers that launch their inputs. The lead is held at FF, where buffers are
# fastest, so that SS has more. Port registers stay at the tree's mean arrival for port
# skew, so they give no lead: their paths into a macro are held to hold at FF alone,
# which the worst hold path below takes in.
set lead_minimum 45.0                     ;# ps at FF
set port_pins [port_register_clock_pins {scan_en test_mode rst_n apb_presetn}]
if {![llength $port_pins]} {
  result "port registers" [list "no register is on a path from a data input or to an output"]
}
note "[llength $port_pins] port registers, left out of the lead"
set sram_masters {fakeram_256x64 fakeram7_128x64 fakeram7_256x32}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    lappend srams [$inst getName]
  }
}
if {[llength $srams] != 14} {
  result "SRAM macros" [list "found [llength $srams] instances of $sram_masters, not 14"]
}

foreach name [lsort $srams] {
  set problems {}
  if {![dict exists $macro_pins $name]} {
    result "SRAM $name" [list "its clock pin is not a timed register clock"]
    continue
  }
  set clock_pin [dict get $macro_pins $name]
  set macro_arrival [clock_arrivals $clock_pin]
  if {[dict size $macro_arrival] != 1} {
    result "SRAM $name" [list "its clock pin is reached by [dict size $macro_arrival] clocks, not one"]
    continue
  }
  set clock [lindex [dict keys $macro_arrival] 0]
  set macro_arrival [dict get $macro_arrival $clock]
  if {![dict exists $macro_arrival SS] || ![dict exists $macro_arrival FF]} {
    result "SRAM $name" [list "its clock pin has no arrival at both corners"]
    continue
  }

  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_full_name $pin] ne [get_full_name $clock_pin]} {
      lappend inputs $pin
    }
  }

  # Ports and registers on another clock share no tree with the macro, so only launch
  # registers on its own clock count toward the lead.
  set launch {}
  set port_launch 0
  foreach start [get_fanin -to $inputs -flat -startpoints_only -trace_arcs enabled] {
    set start_name [get_full_name $start]
    if {[dict exists $arrival $clock $start_name]} {
      if {$start_name in $port_pins} {
        incr port_launch
      } else {
        lappend launch [dict get $arrival $clock $start_name]
      }
    }
  }
  if {![llength $launch] && !$port_launch} {
    result "SRAM $name" [list "no register on $clock drives its inputs"]
    continue
  }
  set lead [dict create]
  foreach corner {SS FF} {
    if {[llength $launch]} {
      set earliest [tcl::mathfunc::min {*}[lmap corners $launch {dict get $corners $corner}]]
      dict set lead $corner [ps [expr {$earliest - [dict get $macro_arrival $corner]}]]
    } else {
      dict set lead $corner none
    }
  }

  set hold ""
  foreach path [find_timing_paths -path_delay min -corner FF -to $inputs -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$hold eq "" || $slack < $hold} {
      set hold $slack
    }
  }

  set setup ""
  foreach path [find_timing_paths -path_delay max -corner SS -to $inputs -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$setup eq "" || $slack < $setup} {
      set setup $slack
    }
  }

  if {[llength $launch] && [lindex [dict get $lead FF] 0] < $lead_minimum} {
    lappend problems "lead at FF [dict get $lead FF] is below [ps $lead_minimum]"
  }
  if {$hold eq ""} {
    lappend problems "no hold path reaches its [llength $inputs] inputs"
    set hold_text "hold not timed"
  } else {
    if {$hold < 0} {
      lappend problems "hold at FF fails by [ps [expr {-$hold}]]"
    }
    set hold_text "worst hold at FF [ps $hold]"
  }
  if {$setup eq ""} {
    lappend problems "no setup path reaches its [llength $inputs] inputs"
    set setup_text "setup not timed"
  } else {
    if {$setup < 0} {
      lappend problems "setup at SS fails by [ps [expr {-$setup}]]"
    }
    set setup_text "worst setup at SS [ps $setup]"
  }
  result [format "SRAM %s: clock at FF %s, SS %s, lead at FF %s, SS %s over %d launch registers (%d port registers besides), %s, %s" \
    $name [ps [dict get $macro_arrival FF]] [ps [dict get $macro_arrival SS]] \
    [dict get $lead FF] [dict get $lead SS] [llength $launch] $port_launch $hold_text $setup_text] $problems
}

# THRESHOLD VOLTAGES
# Fillers, taps and decaps come in every threshold and carry no logic, so the share is
# given with and without them, and both are held to the limit.
set slvt_limit [setting SLVT_MAX_PERCENT 25]
set counts [dict create logic 0 logic_slvt 0 all 0 all_slvt 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set physical [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]}]
  set slvt [string match *_SL [$master getName]]
  dict incr counts all
  dict incr counts all_slvt $slvt
  if {!$physical} {
    dict incr counts logic
    dict incr counts logic_slvt $slvt
  }
}
set problems {}
set logic_share 0.0
set all_share 0.0
if {[dict get $counts logic] == 0} {
  lappend problems "no standard cells found"
} else {
  set logic_share [expr {100.0 * [dict get $counts logic_slvt] / [dict get $counts logic]}]
  set all_share [expr {100.0 * [dict get $counts all_slvt] / [dict get $counts all]}]
  foreach {share kind} [list $logic_share "without fillers, taps and decaps" $all_share "with them"] {
    if {$share > $slvt_limit} {
      lappend problems [format "SLVT is %.1f%% of the cells %s, above %s%%" $share $kind $slvt_limit]
    }
  }
}
result [format "SLVT share %d of %d cells (%.1f%%) without fillers, taps and decaps, %d of %d (%.1f%%) with them" \
  [dict get $counts logic_slvt] [dict get $counts logic] $logic_share \
  [dict get $counts all_slvt] [dict get $counts all] $all_share] $problems

finish
