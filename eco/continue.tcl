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

# SPARES
# Every new gate and register of revision B is a spare of revision A's base. The kind follows
# the function of the cell it stands for; pin names agree between drives of one function.
proc continue_spare_kind {master} {
  set kinds {
    {^SDFH} sdfh {^NAND2x} nand2 {^NOR2x} nor2 {^INVx} inv {^XOR2x} xor2 {^AO22x} ao22
    {^AOI22x} aoi22 {^OAI22x} oai22 {^AO21x} ao21 {^OA21x} oa21 {^AND2x} and2
    {^BUFx[23]_} buf {^BUFx} bufs {^HB} hold {^TIEHI} tiehi
  }
  foreach {pattern kind} $kinds {
    if {[regexp $pattern $master]} {
      return $kind
    }
  }
  error "continue: no spare kind stands for $master"
}

# A spare is free while every input is on its group's tie-low net and, but for a flop, its
# output drives no net.
proc continue_free_spares {} {
  global continue_free
  set continue_free [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_g\d+)_(\w+)_\d+$} [$inst getName] -> group kind]} {
      continue
    }
    set free 1
    foreach iterm [continue_signal_iterms $inst in] {
      if {[[$iterm getNet] getName] ne "${group}_tielo_0_L" && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
        set free 0
      }
    }
    # A gate whose output drives a net is in use, even with its inputs on the tie: an
    # inverter that ties loads high is one.
    if {$kind ne "sdfh" && [llength [continue_signal_iterms $inst out]]} {
      set free 0
    }
    if {$free} {
      dict lappend continue_free $kind $inst
    }
  }
}

proc continue_distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

# The free spare of a kind nearest to a point, optionally only those that a filter accepts.
proc continue_take {kind x y {filter ""}} {
  global continue_free
  set best ""
  set best_distance ""
  foreach inst [expr {[dict exists $continue_free $kind] ? [dict get $continue_free $kind] : {}}] {
    if {$filter ne "" && ![{*}$filter $inst]} {
      continue
    }
    set distance [continue_distance $inst $x $y]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set reach [expr {$::env(SPARE_DISTANCE) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {$best eq "" || $best_distance > $reach} {
    error "continue: no free $kind spare within $::env(SPARE_DISTANCE) um of ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  }
  set left [dict get $continue_free $kind]
  dict set continue_free $kind [lsearch -all -inline -not -exact $left $best]
  return $best
}

# Used inputs leave the tie for their nets, unused ones stay on it; an empty net makes a
# new one named after the gate. A used spare is no longer dont_touch, and its tie net is
# released only while the pin leaves it, since ODB refuses to change either otherwise.
proc continue_use {spare name connections} {
  global continue_added
  set block [ord::get_db_block]
  $spare setDoNotTouch 0
  foreach {pin net} $connections {
    if {$net eq ""} {
      set net [odb::dbNet_create $block ${name}_$pin]
    }
    set iterm [$spare findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      set held [$tie isDoNotTouch]
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch $held
    }
    $iterm connect $net
  }
  lappend continue_added [list $name $spare]
  return $spare
}

proc continue_gate {kind name x y connections} {
  return [continue_use [continue_take $kind $x $y] $name $connections]
}

proc continue_mean {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Clock gate or port that a clock net comes from, through the tree's buffers and inverters.
proc continue_clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The core reset is the output of its synchronizer: the first net after the second stage
# that leaves the synchronizer's own cells.
proc continue_reset_net {} {
  set second [continue_register {^u_core_reset\.second(\$|$)}]
  set found {}
  set stack [list [continue_pin_net $second QN]]
  set seen [dict create]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set outside 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match u_core_reset.* [$inst getName]]} {
        if {![continue_is_register $inst]} {
          foreach output [continue_signal_iterms $inst out] {
            lappend stack [$output getNet]
          }
        }
      } else {
        set outside 1
      }
    }
    if {$outside} {
      lappend found $net
    }
  }
  if {[llength $found] != 1} {
    error "continue: the core reset synchronizer has [llength $found] outputs"
  }
  return [lindex $found 0]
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
  lassign [$inst getLocation] x y
  set copy [continue_gate [continue_spare_kind [[$inst getMaster] getName]] $copy_name $x $y $connections]
  foreach iterm [continue_signal_iterms $inst out] {
    dict set continue_map [[$iterm getNet] getName] [continue_output $copy [[$iterm getMTerm] getName]]
  }
}

# REVISION B
proc continue_patch {report chains_a chains_b} {
  global continue_added continue_moved continue_cone continue_sinks continue_other
  global continue_map continue_done continue_copies
  set block [ord::get_db_block]
  set continue_added {}
  set continue_moved [dict create phase {} tie {}]
  continue_free_spares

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
  set reset [continue_reset_net]

  # LOAD_PHI REGISTER
  # The spare flop nearest to reload on a leaf of the same clock gate. It keeps its clock,
  # its scan enable and its place in its chain, and its QN is already the chain's next net.
  set ::continue_gate_root [continue_clock_root [continue_pin_net $reload CLK]]
  lassign [$reload getLocation] x y
  set load_phi [continue_take sdfh $x $y continue_same_gate]
  set load_phi_qn [continue_pin_net $load_phi QN]

  # Revision A merged plan_start into reload, so reload stands for plan_start here. The
  # next state comes from the D pins of reload, next_reserved and walking, which already
  # hold the reset and the stall, and maps onto the spare kinds as
  #   load_phi <= OAI22(!run, !(D(reload) & continued), run, !(core_rst_n & load_phi))
  #   continued = !(D(next_reserved) & D(walking))
  # run is the QN of stall. Like the other flops, load_phi is kept inverted on QN.
  lassign [$load_phi getLocation] x y
  set run [continue_nearest [continue_pin_net $stall QN] $x $y]
  set reset [continue_nearest $reset $x $y]
  set continued [continue_gate nand2 eco_load_phi_continue $x $y \
                   [list A [continue_pin_net $next_reserved D] B [continue_pin_net $walking D] Y ""]]
  set loaded [continue_gate nand2 eco_load_phi_load $x $y \
                [list A [continue_pin_net $reload D] B [continue_output $continued Y] Y ""]]
  set stalled [continue_gate inv eco_load_phi_stalled $x $y [list A $run Y ""]]
  set held [continue_gate inv eco_load_phi_held $x $y [list A $load_phi_qn Y ""]]
  set kept [continue_gate nand2 eco_load_phi_kept $x $y \
              [list A $reset B [continue_output $held Y] Y ""]]
  set next [continue_gate oai22 eco_load_phi_next $x $y \
              [list A1 [continue_output $stalled Y] A2 [continue_output $loaded Y] \
                 B1 $run B2 [continue_output $kept Y] Y ""]]
  continue_use $load_phi u_ramp.load_phi [list D [continue_output $next Y]]

  # PHASE STEP
  # Both QN, so the AND gives the inverted plan_step | plan_start.
  lassign [continue_mean [list $plan_step $reload]] x y
  set step [continue_gate and2 eco_phase_step $x $y \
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

  # RSVD_SEEN
  # rsvd_pending and rsvd_event stay in their chain, but their function is gone: each load of
  # the QN of rsvd_event is tied high, so the APB status bit and the ramp's clock gate enable
  # see no event. A buffer whose loads are all logic is tied at its input, so that its output
  # net keeps its wiring: in the trial the buffer beside rsvd_event drives a 110 um net on M5
  # to the status bit, whose wire would otherwise be lost with its only load. A buffer that
  # also feeds a scan input is followed to its loads; scan inputs are left.
  set stack [list [continue_pin_net $rsvd_event QN]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      set inst [$iterm getInst]
      if {[continue_is_buffer $inst] && [continue_feeds_scan [continue_output $inst Y]]} {
        lappend stack [continue_output $inst Y]
      } else {
        continue_move $iterm [continue_tie_high $inst] tie
      }
    }
  }

  # CHAIN LIST
  # Unchanged: load_phi was already on its chain as a spare.
  file copy -force $chains_a $chains_b

  # REPORT
  set file [open $report w]
  set moved [concat {*}[dict values $continue_moved]]
  puts $file "revision B: [llength $continue_added] spares used, [llength $moved] pins moved, no cell added, moved or removed"
  puts $file "phase fan-in: [dict size $continue_cone] cells, $continue_copies of them copied"
  puts $file "load_phi is [$load_phi getName], on a leaf of $::continue_gate_root and in its chain as before"
  puts $file "kept as scan flops: [$rsvd_pending getName] and [$rsvd_event getName], whose output is tied off"
  puts $file ""
  puts $file "gate or register -> spare (cell), largest distance to the logic it joins"
  foreach pair $continue_added {
    lassign $pair name spare
    puts $file [format "  %-28s %-24s %-22s %6.1f um" $name [$spare getName] [[$spare getMaster] getName] \
                  [continue_reach $spare]]
  }
  foreach {group title} {phase "pins moved in the phase fan-in" tie "pins tied off"} {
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

proc continue_same_gate {inst} {
  expr {[continue_clock_root [continue_pin_net $inst CLK]] eq $::continue_gate_root}
}

# Whether a net reaches a scan input, directly or through buffers.
proc continue_feeds_scan {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
    set inst [$iterm getInst]
    if {[continue_is_buffer $inst] && [continue_feeds_scan [continue_output $inst Y]]} {
      return 1
    }
  }
  return 0
}

# Each tied load takes the constant one of the spare inverter nearest to it, whose input stays
# on its group's tie-low net, so that no tie net leaves its region. The group's tie-high cell
# would serve as well, but its output is open at the base, so a netlist of revision A does not
# list it as a connected cell and sign-off's cells_added counts it as new once it drives a
# load; the inverter is a connected cell in both revisions.
proc continue_tie_high {load} {
  global continue_ties
  lassign [$load getLocation] x y
  set best ""
  set best_distance ""
  if {![info exists continue_ties]} {
    set continue_ties {}
  }
  foreach tie $continue_ties {
    set distance [continue_distance $tie $x $y]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $tie
      set best_distance $distance
    }
  }
  set spare [continue_take inv $x $y]
  if {$best ne "" && $best_distance <= [continue_distance $spare $x $y]} {
    global continue_free
    dict lappend continue_free inv $spare
    return [continue_output $best Y]
  }
  lappend continue_ties $spare
  continue_use $spare eco_rsvd_seen_tie[llength $continue_ties] [list Y ""]
  return [continue_output $spare Y]
}

# Largest Manhattan distance from a spare to the drivers of its inputs and the loads of its
# outputs, in um.
proc continue_reach {spare} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$spare getLocation] x y
  set reach 0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [string match spare_g*_L [$net getName]]
        || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $spare && [$other isOutputSignal] != [$iterm isOutputSignal]} {
        set reach [expr {max($reach, [continue_distance $inst $x $y])}]
      }
    }
  }
  expr {$reach / double($dbu)}
}
