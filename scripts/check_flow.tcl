source flow/common.tcl

source scripts/checks.tcl

read_timing_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
set problems {}
if {[catch {read_constraints $::env(CHECK_SDC)} message]} {
  set problems [split $message "\n"]
}
result "constraints match the design" $problems

# In shift mode OpenSTA stops the clock at every clock gate whose SE is held at 1, so the
# gated registers would all show as unclocked. Endpoints are judged in functional mode here,
# and in both modes by the early sign-off run.
if {$::env(CHECK_MODE) ne "func"} {
  puts "NOTE every endpoint constrained: judged by the early sign-off run in $::env(CHECK_MODE) mode"
  finish
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
set report [string trim [sta::redirect_string_end]]
result "every endpoint constrained" [expr {$report eq "" ? {} : [split $report "\n"]}]

# MACROS
set die [die_polygon $block]
set core [$block getCoreArea]
set m4_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step

set problems {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "$name is not fixed ([$inst getPlacementStatus])"
  }
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMin] [$box xMax] [$box yMax] [$box xMin] [$box yMax]] {
    set probe_x [expr {$x == [$box xMin] ? $x + 1 : $x - 1}]
    set probe_y [expr {$y == [$box yMin] ? $y + 1 : $y - 1}]
    if {![inside_polygon $probe_x $probe_y $die]} {
      lappend problems "$name corner ($x, $y) lies outside the die"
    }
  }
  foreach point $die {
    lassign $point x y
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      lappend problems "$name covers the die corner ($x, $y)"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($center - $track_origin) % $track_step != 0} {
      lappend problems "$name/[[$iterm getMTerm] getName] is off the M4 track grid"
      break
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[$first getName] overlaps [$second getName]"
    }
  }
}
result "macros legal" $problems

# SUPPLIES
set problems {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    lappend problems "$net_name is missing or not a supply net"
    continue
  }
  if {![llength [$net getBTerms]]} {
    lappend problems "$net_name has no block pin"
  }
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    lappend problems "$net_name: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
result "supplies connected" $problems

finish
