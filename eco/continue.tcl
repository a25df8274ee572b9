# LOOKUP
# Registers are found by name and everything else by tracing from them, since the names of
# gates, buffers and most nets change with every rebuild.
proc continue_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "continue: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc continue_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "continue: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc continue_is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}
}

proc continue_is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc continue_signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc continue_pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# A new cell goes to the mean place of the cells that it drives, and the caller legalizes it.
proc continue_place {inst} {
  set x 0
  set y 0
  set count 0
  foreach output [continue_signal_iterms $inst out] {
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getPlacementStatus] ne "NONE"} {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
        incr count
      }
    }
  }
  if {$count == 0} {
    error "continue: [$inst getName] drives no placed cell"
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

# The copy of a buffered net whose buffer lies closest to a point, so that a new load far
# from the root does not stretch the root's wire.
proc continue_nearest {net x y} {
  set best $net
  set best_distance ""
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [continue_is_buffer $inst]} {
        lappend stack [[lindex [continue_signal_iterms $inst out] 0] getNet]
      }
    }
  }
  return $best
}

proc continue_cell {master name connections} {
  global continue_added
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [continue_master $master] $name]
  foreach {pin net} $connections {
    if {$net eq ""} {
      set net [odb::dbNet_create $block ${name}_$pin]
    }
    [$cell findITerm $pin] connect $net
  }
  lappend continue_added $cell
  return $cell
}

proc continue_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "continue: no cell $name"
  }
  return $master
}

proc continue_output {cell pin} {
  return [[$cell findITerm $pin] getNet]
}

proc continue_move {iterm net group} {
  global continue_moved
  dict lappend continue_moved $group [list [continue_pin_name $iterm] [[$iterm getNet] getName] [$net getName]]
  $iterm disconnect
  $iterm connect $net
}

# PHASE FAN-IN
# Combinational cells between the registers and the D pins of phase[19:0].
proc continue_cone {sinks} {
  set cone [dict create]
  set stack {}
  foreach iterm $sinks {
    lappend stack [$iterm getNet]
  }
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[continue_is_register $inst] || [dict exists $cone [$inst getName]]} {
      continue
    }
    dict set cone [$inst getName] $inst
    foreach iterm [continue_signal_iterms $inst in] {
      lappend stack [$iterm getNet]
    }
  }
  return $cone
}

# A net reaches other logic when one of its loads, or a load further down inside the cone,
# is anything but a D pin of phase.
proc continue_reaches_other {net} {
  global continue_cone continue_sinks continue_other
  set name [$net getName]
  if {[dict exists $continue_other $name]} {
    return [dict get $continue_other $name]
  }
  dict set continue_other $name 0
  set other [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {$other} {
      break
    }
    if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $continue_cone [$inst getName]]} {
      foreach output [continue_signal_iterms $inst out] {
        if {[$output getNet] ne "NULL" && [continue_reaches_other [$output getNet]]} {
          set other 1
        }
      }
    } elseif {[lsearch -exact $continue_sinks $iterm] < 0} {
      set other 1
    }
  }
  dict set continue_other $name $other
  return $other
}

proc continue_shared {inst} {
  foreach output [continue_signal_iterms $inst out] {
    if {[$output getNet] ne "NULL" && [continue_reaches_other [$output getNet]]} {
      return 1
    }
  }
  return 0
}

# Phase version of a net: the net itself unless a copy or a new register replaces it.
proc continue_phase_net {net} {
  global continue_map
  set name [$net getName]
  if {[dict exists $continue_map $name]} {
    return [dict get $continue_map $name]
  }
  return $net
}

# Cells of the cone behind a replaced net are rewired in place when they feed phase alone,
# and copied when they feed other logic too. Buffers are copied like any other cell, so
# that load_phi drives what reload drove.
proc continue_rewire {inst} {
  global continue_cone continue_map continue_done continue_copies
  set name [$inst getName]
  if {[dict exists $continue_done $name]} {
    return
  }
  dict set continue_done $name 1
  foreach iterm [continue_signal_iterms $inst in] {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $continue_cone [[$driver getInst] getName]]} {
      continue_rewire [$driver getInst]
    }
  }
  set replaced 0
  foreach iterm [continue_signal_iterms $inst in] {
    if {[continue_phase_net [$iterm getNet]] ne [$iterm getNet]} {
      set replaced 1
    }
  }
  if {!$replaced} {
    return
  }
  if {![continue_shared $inst]} {
    foreach iterm [continue_signal_iterms $inst in] {
      set net [continue_phase_net [$iterm getNet]]
      if {$net ne [$iterm getNet]} {
        continue_move $iterm $net phase
      }
    }
    return
  }
  set connections {}
  foreach iterm [continue_signal_iterms $inst in] {
    lappend connections [[$iterm getMTerm] getName] [continue_phase_net [$iterm getNet]]
  }
  set copy_name eco_phase_copy[incr continue_copies]
  foreach iterm [continue_signal_iterms $inst out] {
    lappend connections [[$iterm getMTerm] getName] ""
  }
  set copy [continue_cell [[$inst getMaster] getName] $copy_name $connections]
  lassign [$inst getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  foreach iterm [continue_signal_iterms $inst out] {
    dict set continue_map [[$iterm getNet] getName] [continue_output $copy [[$iterm getMTerm] getName]]
  }
}

# CHAIN LIST
# The revision A list with load_phi ahead of reload.
proc continue_chains {chains_a chains_b inserted before} {
  set input [open $chains_a]
  set lines [split [string trimright [read $input] \n] \n]
  close $input
  set chain -1
  set found -1
  foreach line $lines {
    if {[regexp {^chain (\d+) \d+$} $line -> number]} {
      set chain $number
    } elseif {[string trim $line] eq $before} {
      set found $chain
    }
  }
  if {$found < 0} {
    error "continue: $before is in no chain of $chains_a"
  }

  # The core chains differ by one flop at most, so the one that takes the new flop must be
  # one of the short ones. The last chain is the APB clock's and is left out.
  set lengths [dict create]
  foreach line $lines {
    if {[regexp {^chain (\d+) (\d+)$} $line -> number length]} {
      dict set lengths $number $length
    }
  }
  set core [lrange [dict values $lengths] 0 end-1]
  set longest [expr {[dict get $lengths $found] + 1}]
  if {$longest > [tcl::mathfunc::min {*}$core] + 1} {
    error "continue: chain $found would hold $longest flops against [tcl::mathfunc::min {*}$core] in the shortest core chain"
  }
  set output [open $chains_b w]
  foreach line $lines {
    if {[regexp {^chain (\d+) (\d+)$} $line -> number length] && $number == $found} {
      set line "chain $number [expr {$length + 1}]"
    } elseif {[string trim $line] eq $before} {
      puts $output "  $inserted"
    }
    puts $output $line
  }
  close $output
  return $found
}

# REVISION B
proc continue_patch {report chains_a chains_b} {
  global continue_added continue_moved continue_cone continue_sinks continue_other
  global continue_map continue_done continue_copies
  set block [ord::get_db_block]
  set continue_added {}
  set continue_moved [dict create phase {} scan {} tie {}]

  set reload [continue_register {^u_ramp\.reload(\$|$)}]
  set plan_step [continue_register {^u_ramp\.plan_step(\$|$)}]
  set next_reserved [continue_register {^u_ramp\.next_reserved(\$|$)}]
  set walking [continue_register {^u_ramp\.walking(\$|$)}]
  set stall [continue_register {^u_ramp\.stall(\$|$)}]
  set rsvd_pending [continue_register {^u_ramp\.rsvd_pending(\$|$)}]
  set rsvd_event [continue_register {^u_ramp\.rsvd_event(\$|$)}]
  set phase {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_ramp\.phase\\\[\d+\\\](\$|$)} [$inst getName]]} {
      lappend phase $inst
    }
  }
  if {[llength $phase] != 20} {
    error "continue: [llength $phase] phase registers, 20 expected"
  }
  # The core reset is the output wire of reset_sync, which keeps its RTL name.
  set reset [$block findNet core_rst_n]
  if {$reset eq "NULL"} {
    error "continue: no net core_rst_n"
  }

  # New gates take the flops' Vt, which is the flow's first.
  set flop_master [[$reload getMaster] getName]
  regexp {_ASAP7_75t_\w+$} $flop_master suffix

  # LOAD_PHI REGISTER
  # Revision A merged plan_start into reload, so reload stands for plan_start here. The
  # next state comes from the D pins of reload, next_reserved and walking, which already
  # hold the reset and the stall:
  #   load_phi <= run ? D(reload) & !(D(next_reserved) & D(walking)) : core_rst_n & load_phi
  # run is the QN of stall. Like the other flops, load_phi is kept inverted on QN.
  set load_phi_qn [odb::dbNet_create $block eco_load_phi_qn]
  set load_phi [continue_cell $flop_master {u_ramp.load_phi$_SDFFE_PN0N_} \
                  [list CLK [continue_pin_net $reload CLK] SE [continue_pin_net $reload SE] \
                     SI [continue_pin_net $reload SI] QN $load_phi_qn]]
  lassign [$reload getLocation] x y
  $load_phi setLocation $x $y
  $load_phi setPlacementStatus PLACED

  # run and the reset come from the buffers of their trees nearest to load_phi.
  set run [continue_nearest [continue_pin_net $stall QN] $x $y]
  set reset [continue_nearest $reset $x $y]
  set continued [continue_cell NAND2x1$suffix eco_load_phi_continue \
                   [list A [continue_pin_net $next_reserved D] B [continue_pin_net $walking D] Y ""]]
  set held [continue_cell INVx1$suffix eco_load_phi_held [list A $load_phi_qn Y ""]]
  set stalled [continue_cell INVx1$suffix eco_load_phi_stalled [list A $run Y ""]]
  set next [continue_cell AO33x2$suffix eco_load_phi_next \
              [list A1 $run A2 [continue_pin_net $reload D] A3 [continue_output $continued Y] \
                 B1 [continue_output $stalled Y] B2 $reset B3 [continue_output $held Y] Y ""]]
  [$load_phi findITerm D] connect [continue_output $next Y]
  foreach cell [list $next $continued $held $stalled] {
    continue_place $cell
  }

  # SCAN CHAIN
  # load_phi takes the scan input of reload, and reload shifts from load_phi.
  continue_move [$reload findITerm SI] $load_phi_qn scan
  set chain [continue_chains $chains_a $chains_b [$load_phi getName] [$reload getName]]

  # PHASE STEP
  # Both QN, so the AND gives the inverted plan_step | plan_start.
  set step [continue_cell AND2x2$suffix eco_phase_step \
              [list A [continue_pin_net $plan_step QN] B [continue_pin_net $reload QN] Y ""]]

  # PHASE FAN-IN
  # reload becomes load_phi and plan_step becomes plan_step | plan_start in the next state
  # of phase, and nowhere else.
  set continue_sinks {}
  foreach inst $phase {
    lappend continue_sinks [$inst findITerm D]
  }
  set continue_cone [continue_cone $continue_sinks]
  set continue_other [dict create]
  set continue_done [dict create]
  set continue_copies 0
  set continue_map [dict create]
  foreach inst [dict values $continue_cone] {
    continue_shared $inst
  }
  dict set continue_map [[continue_pin_net $reload QN] getName] $load_phi_qn
  dict set continue_map [[continue_pin_net $plan_step QN] getName] [continue_output $step Y]
  foreach inst [dict values $continue_cone] {
    continue_rewire $inst
  }
  foreach iterm $continue_sinks {
    set net [continue_phase_net [$iterm getNet]]
    if {$net ne [$iterm getNet]} {
      continue_move $iterm $net phase
    }
  }
  continue_place $step

  # RSVD_SEEN
  # rsvd_pending and rsvd_event stay in their chain, but their function is gone: the tie
  # holds the QN of rsvd_event high, so the APB status bit and the ramp's clock gate enable
  # see no event. Buffers on the way are followed to their loads, scan inputs are left.
  set tie [continue_cell TIEHIx1$suffix eco_rsvd_seen_tie [list H ""]]
  set stack [list [continue_pin_net $rsvd_event QN]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      set inst [$iterm getInst]
      if {[continue_is_buffer $inst]} {
        lappend stack [continue_output $inst Y]
      } else {
        continue_move $iterm [continue_output $tie H] tie
      }
    }
  }
  continue_place $tie

  # REPORT
  set file [open $report w]
  set moved [concat {*}[dict values $continue_moved]]
  puts $file "revision B: [llength $continue_added] cells added, [llength $moved] pins moved, no cell removed"
  puts $file "phase fan-in: [dict size $continue_cone] cells, $continue_copies of them copied"
  puts $file "scan chain $chain: [$load_phi getName] ahead of [$reload getName]"
  puts $file "kept as scan flops: [$rsvd_pending getName] and [$rsvd_event getName], whose output is tied off"
  puts $file ""
  puts $file "cells added"
  foreach cell $continue_added {
    puts $file "  [$cell getName] [[$cell getMaster] getName]"
  }
  foreach {group title} {phase "pins moved in the phase fan-in" scan "scan pins moved" tie "pins tied off"} {
    puts $file ""
    puts $file $title
    foreach move [dict get $continue_moved $group] {
      lassign $move pin from to
      puts $file "  $pin: $from -> $to"
    }
  }
  close $file
  return [list [llength $continue_added] [llength $moved]]
}
