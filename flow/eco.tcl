# CHANGES ON A ROUTED DATABASE
# Shared by the post-route repair and by revision B. Cells that were placed before the
# change are locked while the new and resized ones are legalized, so that only they move,
# and only nets whose pins, cells or cell masters changed lose their wires and are routed
# again.

proc eco_signal_net {net} {
  expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Extraction from the routed wires of a database on disk, one rule set for both corners.
# It runs in a session of its own: extraction in this session reorders the wires, and the
# router then found 793,394 violations a third of the way through its first pass.
proc eco_extract {db spef} {
  exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef openroad -exit -no_init -threads $::env(THREADS) \
    flow/extract.tcl >@ stdout 2>@ stderr
  read_spef -corner SS $spef
  read_spef -corner FF $spef
}

# The resizer takes nets without an estimate as wire loads, and repair_design replaces the
# SPEF with them: on the routed database repair_timing then found no setup violation where
# timing read -13.7 ps. The SPEF is read again, and the resizer told that it comes from the
# routed wires, for the timing repairs. Nets made since have only their pin loads.
proc eco_use_routed_parasitics {spef} {
  read_spef -corner SS $spef
  read_spef -corner FF $spef
  est::set_parasitics_src detailed_routing
}

proc eco_begin {} {
  remove_fillers
  eco_record
  global_route -start_incremental
}

proc eco_record {} {
  global eco_cells eco_connections
  set block [ord::get_db_block]
  set eco_cells {}
  foreach inst [$block getInsts] {
    dict set eco_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set eco_connections {}
  foreach net [$block getNets] {
    if {[eco_signal_net $net]} {
      dict set eco_connections [$net getName] [eco_net_pins $net]
    }
  }
}

proc eco_legalize {} {
  global eco_cells
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_cells $name] && [dict get $eco_cells $name] eq
        [list [$inst getLocation] [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Returns the names of the cells added, moved (or resized) and removed, and of the nets
# that lost their wires.
proc eco_touched {} {
  global eco_cells eco_connections
  set block [ord::get_db_block]
  set added {}
  set moved {}
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $eco_cells $name]} {
      lappend added $name
    } elseif {[dict get $eco_cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      lappend moved $name
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[eco_signal_net [$iterm getNet]]} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  }
  set removed {}
  foreach name [dict keys $eco_cells] {
    if {[$block findInst $name] eq "NULL"} {
      lappend removed $name
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[eco_signal_net $net] && (![dict exists $eco_connections $name] ||
                                   [dict get $eco_connections $name] ne [eco_net_pins $net])} {
      dict set nets $name 1
    }
  }
  return [list $added $moved $removed [dict keys $nets]]
}

proc eco_destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# The router can stop on a pin of an untouched net that has lost its access point beside a
# new cell (DRT-1231). That net loses its wires too, and the route runs again.
proc eco_pin_net {pin} {
  set block [ord::get_db_block]
  foreach name [list $pin [string map {\\ ""} $pin]] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
  }
  error "eco_route: no net found for pin $pin"
}

proc eco_route {stage} {
  global build
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build/reports/${stage}_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
      error "eco_route: $message"
    }
    foreach {line pin} $pins {
      set net [eco_pin_net $pin]
      puts "eco_route: attempt $attempt stopped at $pin, net [$net getName] loses its wires"
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  error "eco_route: still no pin access after six attempts"
}

proc eco_finish {} {
  filler_placement {FILLER* DECAP*}
  check_placement
  global_connect
}

# SLEW ON THE ROUTED WIRES
# repair_design sees the routed nets as wire loads, which can fall short of the extracted
# wire: in the build of commit 9ed3f8e one BUFx2 net of 28.5 fF in g_cmul[1] kept four pins
# up to 326 ps at SS through the repair. With the routed parasitics read, repair_design
# builds its trees from global routes that the routed database no longer has (RSZ-0074).
# So each driver of a pin within margin_percent of its slew limit at SS is resized instead,
# to the next larger cell of the same function and threshold voltage that DONT_USE allows,
# and the check repeats until nothing is left or no larger cell is found.
proc eco_slew_pins {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner SS
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[string match *VIOLATED* $line]} {
      if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)$} [string trim $line] -> pin]} {
        error "eco_slew_pins: unread line: $line"
      }
      lappend pins $pin
    }
  }
  return $pins
}

proc eco_allowed_cell {name} {
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc eco_larger_cell {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  set suffix [lindex [split $name _] end]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set best ""
  set best_area 0
  set this [lindex [get_lib_cells */$name] 0]
  set family [string range $name 0 [string last x [lindex [split $name _] 0]]]
  foreach cell [get_lib_cells */${family}*_$suffix] {
    set candidate [get_name $cell]
    set other [[ord::get_db] findMaster $candidate]
    if {$other eq "NULL" || ![eco_allowed_cell $candidate] || ![sta::equiv_cells $this $cell]} {
      continue
    }
    set other_area [expr {[$other getWidth] * [$other getHeight]}]
    if {$other_area > $area && ($best eq "" || $other_area < $best_area)} {
      set best $candidate
      set best_area $other_area
    }
  }
  return $best
}

proc eco_resize_slew_drivers {limit margin_percent report} {
  set out [open $report w]
  set target [expr {$limit * (100 - $margin_percent) / 100.0}]
  for {set round 1} {$round <= 4} {incr round} {
    set drivers [dict create]
    foreach pin [eco_slew_pins $target] {
      set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        puts $out "round $round: $pin has no cell driver, left"
        continue
      }
      dict set drivers [[$driver getInst] getName] [$net getName]
    }
    if {![dict size $drivers]} {
      break
    }
    set resized 0
    dict for {name net} $drivers {
      set inst [[ord::get_db_block] findInst $name]
      set from [[$inst getMaster] getName]
      set to [eco_larger_cell $inst]
      if {$to eq ""} {
        puts $out "round $round: $name ($from) on $net has no larger cell, left"
        continue
      }
      replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$to] 0]
      incr resized
      puts $out "round $round: $name on $net from $from to $to"
    }
    if {!$resized} {
      break
    }
  }
  set left [eco_slew_pins $limit]
  set_max_transition $limit [current_design]
  puts $out "pins over $limit ps at SS after resizing: [llength $left]"
  close $out
}
