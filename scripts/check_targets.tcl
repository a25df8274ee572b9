source flow/common.tcl
source flow/scan.tcl
source scripts/checks.tcl

# SETTINGS
proc read_settings {file} {
  set settings [dict create]
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $handle
  return $settings
}

set settings [read_settings $::env(CHECK_SETTINGS)]
set handle [open signoff/rxfft.limits.toml]
regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} [read $handle] -> top_layer
close $handle

proc setting {name} {
  global settings
  return [dict get $settings $name]
}

# DATABASES
read_db $::env(CHECK_FLOORPLAN_DB)
set floorplan_block [ord::get_db_block]
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $::env(CHECK_DB)
set block [$placed_db getChip]
set block [$block getBlock]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc area {box} {
  return [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
}

# OUTLINE
set die [die_polygon $block]
set die_box [$block getDieArea]
set core_box [$block getCoreArea]
set margin [expr {[$core_box xMin] - [$die_box xMin]}]
set die_area 0.0
set perimeter 0.0
set count [llength $die]
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $die $index] x_a y_a
  lassign [lindex $die [expr {($index + 1) % $count}]] x_b y_b
  set die_area [expr {$die_area + [microns $x_a] * [microns $y_b] - [microns $x_b] * [microns $y_a]}]
  set perimeter [expr {$perimeter + abs([microns $x_b] - [microns $x_a]) + abs([microns $y_b] - [microns $y_a])}]
}
set die_area [expr {abs($die_area) / 2.0}]

# The core is the die inset by the margin. For any rectilinear outline that area is the
# die's, less the margin times the perimeter, plus four margins squared.
set core_area [expr {$die_area - [microns $margin] * $perimeter + 4 * pow([microns $margin], 2)}]

set problems {}
set notch_corner {}
foreach point $die {
  lassign $point x y
  if {$x > [$die_box xMin] && $x < [$die_box xMax] && $y > [$die_box yMin] && $y < [$die_box yMax]} {
    set notch_corner $point
  }
}
if {$count != 6 || $notch_corner eq ""} {
  lappend problems "the die is not a rectangle with one notched corner ($count vertices)"
} else {
  lassign $notch_corner notch_x notch_y
  if {[inside_polygon [expr {[$die_box xMax] - 1}] [expr {[$die_box yMax] - 1}] $die]} {
    lappend problems "the notch is not at the northeast corner"
  }
  set width [microns [$core_box dx]]
  set height [microns [$core_box dy]]
  set aspect [expr {$width / $height}]
  if {abs($aspect - [setting ASPECT_RATIO]) > 0.05} {
    lappend problems [format "core aspect %.3f, not %s" $aspect [setting ASPECT_RATIO]]
  }
  set notch_share [expr {[microns [expr {[$die_box xMax] - $notch_x}]] * [microns [expr {[$die_box yMax] - $notch_y}]] / ([microns [$die_box dx]] * [microns [$die_box dy]])}]
  set planned [expr {[setting NOTCH_WIDTH] * [setting NOTCH_HEIGHT]}]
  if {abs($notch_share - $planned) > 0.03} {
    lappend problems [format "the notch takes %.3f of the outline, not %.3f" $notch_share $planned]
  }
}
result "outline notched at the northeast" $problems

# UTILIZATION
# Cells, taps and macros over the notched core, as sign-off counts it. The floorplan must
# start at the planned figure and placement may add buffers within a margin. Fillers and
# decaps of a finished layout are left out.
proc utilization {block} {
  global core_area
  set used 0.0
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    set used [expr {$used + [area [$inst getBBox]]}]
  }
  return [expr {100.0 * $used / $core_area}]
}

set problems {}
set starting [utilization $floorplan_block]
set placed [utilization $block]
set target [setting CORE_UTILIZATION]
if {abs($starting - $target) > 1.5} {
  lappend problems [format "the floorplan starts at %.1f%%, not %s%%" $starting $target]
}
if {$placed > $target + 8.0} {
  lappend problems [format "placement has reached %.1f%%, more than 8 points above the start" $placed]
}
puts [format "utilization: core %.1f um2, floorplan %.1f%%, placed %.1f%%" $core_area $starting $placed]
result "utilization over the notched core" $problems

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# The fakeram pins lie on the west edge of the LEF view, so an unmirrored macro faces west.
proc pin_side {inst} {
  return [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
}

set problems {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "[$inst getName] is placed [$inst getOrient]"
  }
}
result "macros in N or MY" $problems

set halo [expr {round([setting MACRO_HALO] * $dbu)}]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - $halo + 1}]
  set y_low [expr {[$box yMin] - $halo + 1}]
  set x_high [expr {[$box xMax] + $halo - 1}]
  set y_high [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x_high && [$row_box xMax] > $x_low && [$row_box yMin] < $y_high && [$row_box yMax] > $y_low} {
      lappend problems "row [$row getName] enters the halo of [$inst getName]"
    }
  }
}

# Cells are held to the halos only once they are legalized, since global placement still
# spreads them over the rows' gaps.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cells {}
set aligned 0
foreach cell [$block getInsts] {
  if {![[$cell getMaster] isBlock]} {
    lappend cells $cell
    if {([[$cell getBBox] yMin] - [$core_box yMin]) % $row_height == 0} {
      incr aligned
    }
  }
}
if {$aligned > 0.99 * [llength $cells]} {
  foreach cell $cells {
    set cell_box [$cell getBBox]
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$cell_box xMin] < [$box xMax] + $halo && [$cell_box xMax] > [$box xMin] - $halo &&
          [$cell_box yMin] < [$box yMax] + $halo && [$cell_box yMax] > [$box yMin] - $halo} {
        lappend problems "[$cell getName] lies within the halo of [$inst getName]"
      }
    }
  }
}
result "macro halos kept free" $problems

# A gap clearly wider than two halos beside a pin edge is a pin channel and needs a soft
# blockage. Narrower gaps hold no rows at all.
set problems {}
set channels 0
foreach west $macros {
  foreach east $macros {
    set a [$west getBBox]
    set b [$east getBBox]
    if {[$b xMin] < [$a xMax] || ([pin_side $west] ne "east" && [pin_side $east] ne "west")} {
      continue
    }
    set gap [expr {[$b xMin] - [$a xMax]}]
    set overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$gap <= 2 * $halo + $dbu / 2 || $gap > 20 * $dbu || $overlap <= 0} {
      continue
    }
    incr channels
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] && [$box xMin] <= [$a xMax] && [$box xMax] >= [$b xMin] &&
          [$box yMin] <= max([$a yMin], [$b yMin]) && [$box yMax] >= min([$a yMax], [$b yMax])} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend problems "no soft blockage over the channel between [$west getName] and [$east getName]"
    }
  }
}
set twiddles [llength [lsearch -all -glob [lmap inst $macros {$inst getName}] u_engine.u_twiddle*]]
set planned [expr {4 + $twiddles - 1}]
if {$channels != $planned} {
  lappend problems "found $channels pin channels, not the $planned of the plan"
}
result "pin channels blocked" $problems

# Regions from the floorplan plan, by edge. Without a notch they are undefined, which is a
# failure of its own and must not stop the later checks.
set problems {}
if {$notch_corner eq ""} {
  lappend problems "the die has no notch, so the regions beside it are undefined"
} else {
  lassign $notch_corner notch_x notch_y
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    switch -glob $name {
      u_buffer.u_bank_a* {
        if {[$box yMax] != [$core_box yMax] || [$box xMax] > $notch_x - $margin} {
          lappend problems "$name is not on the north edge west of the notch"
        }
      }
      u_buffer.u_bank_b* {
        if {[$box yMax] > $notch_y - $margin || [$box yMax] < $notch_y - $margin - 100 || [$box xMin] < $notch_x - $margin} {
          lappend problems "$name is not under the notch"
        }
      }
      u_window.* {
        if {[$box xMin] != [$core_box xMin] || [pin_side $inst] ne "east"} {
          lappend problems "$name is not on the west edge facing east"
        }
      }
      u_engine.u_twiddle* {
        if {[$box yMin] != [$core_box yMin] || [$box xMax] > $notch_x - $margin} {
          lappend problems "$name is not on the south edge of the engine"
        }
      }
      u_ramp.u_sine.* {
        if {[$box yMin] != [$core_box yMin] || [pin_side $inst] ne "east" || [$box xMax] > $notch_x - $margin} {
          lappend problems "$name is not on the south edge facing the ramp"
        }
      }
      default {
        lappend problems "$name is not a planned macro"
      }
    }
  }
}
result "macros in their regions" $problems

# PINS
set problems {}
if {$notch_corner eq ""} {
  lappend problems "the die has no notch for the output stream to lie below"
}
set middle_x [expr {([$die_box xMin] + [$die_box xMax]) / 2}]
set middle_y [expr {([$die_box yMin] + [$die_box yMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend problems "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die_box xMin]} {
    set side west
  } elseif {[$box xMax] == [$die_box xMax]} {
    set side east
  } elseif {[$box yMin] == [$die_box yMin]} {
    set side south
  } else {
    set side north
  }
  switch -glob $name {
    s_axis_* {set want {west lower}}
    desc_* {set want {west upper}}
    m_axis_* {set want {east below_notch}}
    clk - rst_n {set want {south middle}}
    default {set want {south west_part}}
  }
  lassign $want want_side want_place
  set want_layer [expr {$want_side eq "south" ? [setting PIN_LAYER_SOUTH] : [setting PIN_LAYER_SIDES]}]
  if {$side ne $want_side || $layer ne $want_layer} {
    lappend problems "$name is on the $side edge on $layer, not the $want_side edge on $want_layer"
    continue
  }
  set fits [switch $want_place {
    lower {expr {$y < $middle_y}}
    upper {expr {$y > $middle_y}}
    below_notch {expr {$notch_corner eq "" || $y < $notch_y}}
    middle {expr {abs($x - $middle_x) < [$die_box dx] / 6}}
    west_part {expr {$x < [$die_box xMin] + [$die_box dx] / 4}}
  }]
  if {!$fits} {
    lappend problems "$name at ([microns $x], [microns $y]) is not in the $want_place part of its edge"
  }
}
result "pins on their edges and layers" $problems

# SCAN CHAINS
# Follows each chain from its scan input through the scan pins and any buffers that
# placement put on the way, to the scan output of the same number.
proc scan_successors {net} {
  set found {}
  set visited {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set problems {}
set chained [dict create]
set lengths {}
set chain_count [expr {[setting SCAN_CHAINS_CORE] + [setting SCAN_CHAINS_APB]}]
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  set want_clock [expr {$index < [setting SCAN_CHAINS_CORE] ? "clk" : "apb_pclk"}]
  set length 0
  set last ""
  while 1 {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      lappend problems "chain $index forks or stops after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$index\]"} {
        lappend problems "chain $index ends on $item"
      }
      break
    }
    if {[dict exists $chained [$item getName]]} {
      lappend problems "chain $index reaches [$item getName] a second time"
      break
    }
    dict set chained [$item getName] $index
    set clock [clock_source [[$item findITerm CLK] getNet]]
    if {$clock ne $want_clock} {
      lappend problems "chain $index holds [$item getName] on $clock"
    }
    incr length
    set last $item
    set net [[$item findITerm QN] getNet]
  }
  if {$last ne "" && [is_sync_first $last]} {
    lappend problems "chain $index ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
set core_lengths [lrange $lengths 0 [expr {[setting SCAN_CHAINS_CORE] - 1}]]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  lappend problems "core chains are not balanced: $core_lengths"
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    lappend problems "[$inst getName] is on no chain"
  }
}
if {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  lappend problems "there are more scan inputs than $chain_count chains"
}
puts "scan chains: $lengths"
result "scan chains complete and balanced" $problems

# LAYERS
set problems {}
set tech [$placed_db getTech]
set top [[$tech findLayer $top_layer] getRoutingLevel]
foreach name {MAX_ROUTING_LAYER MIN_ROUTING_LAYER MIN_CLOCK_LAYER PIN_LAYER_SIDES PIN_LAYER_SOUTH GRID_PIN_LAYER} {
  set layer [$tech findLayer [setting $name]]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    lappend problems "$name = [setting $name] is no routing layer"
  } elseif {[$layer getRoutingLevel] > $top} {
    lappend problems "$name = [setting $name] lies above $top_layer"
  }
}
if {[setting MAX_ROUTING_LAYER] ne $top_layer} {
  lappend problems "MAX_ROUTING_LAYER = [setting MAX_ROUTING_LAYER], but the limits give $top_layer"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top} {
        lappend problems "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
      lappend problems "[$net getName] is routed on [$layer getName]"
      break
    }
  }
}
result "routing layers within $top_layer" $problems

# THRESHOLD VOLTAGES
set problems {}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT: %d of %d cells, %.1f%%" $slvt $cells $share]
if {$share > [setting SLVT_MAX_PERCENT]} {
  lappend problems [format "SLVT is %.1f%% of the cells, above %s%%" $share [setting SLVT_MAX_PERCENT]]
}
result "SLVT share" $problems

finish
