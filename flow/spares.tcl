# SPARE CELLS
# Groups of spare cells for later metal-only changes (floorplan, Spare cells). They are made
# after global placement, so that the groups follow the registers, and before the chains are
# stitched, so that the spare flops join the chains like the other flops.
#
# Each kind: name in the instance, master without its Vt suffix, count in a group.
proc spare_kinds {} {
  return {
    sdfh  SDFHx1   2
    nand2 NAND2x1  2
    nor2  NOR2x1   2
    inv   INVx1    2
    xor2  XOR2x1   1
    ao22  AO22x1   1
    aoi22 AOI22x1  1
    oai22 OAI22x1  1
    ao21  AO21x1   1
    oa21  OA21x2   1
    and2  AND2x2   1
    buf   BUFx2    2
    bufs  BUFx6f   1
    hold  HB2xp67  1
    tielo TIELOx1  1
    tiehi TIEHIx1  1
  }
}

# A spare's name is spare_gNNN_KIND_I; the check and the hand-off list read it back.
proc spare_name {group kind index} {
  return [format "spare_g%03d_%s_%d" $group $kind $index]
}

# LEGAL SPOTS
# A 1 um grid of the places where a group fits: inside a row, and clear of placement
# blockages. Rows already stop short of the macros' halos and follow the notched core.
proc spare_free_grid {{soft 1}} {
  global spare_grid spare_grid_nx spare_grid_ny
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set spare_grid_nx [expr {int(ceil([$core xMax] / double($dbu)))}]
  set spare_grid_ny [expr {int(ceil([$core yMax] / double($dbu)))}]
  array unset spare_grid
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x_low [expr {int(ceil([$box xMin] / double($dbu)))}]
    set x_high [expr {int(floor([$box xMax] / double($dbu))) - 1}]
    set y_mid [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set y [expr {int(floor($y_mid))}]
    for {set x $x_low} {$x <= $x_high} {incr x} {
      set spare_grid($x,$y) 1
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && !$soft} {
      continue
    }
    set box [$blockage getBBox]
    for {set x [expr {int(floor([$box xMin] / double($dbu)))}]} {$x <= int(ceil([$box xMax] / double($dbu)))} {incr x} {
      for {set y [expr {int(floor([$box yMin] / double($dbu)))}]} {$y <= int(ceil([$box yMax] / double($dbu)))} {incr y} {
        unset -nocomplain spare_grid($x,$y)
      }
    }
  }
}

# A group takes about 8 x 3 um before legalization; the spot is its centre.
proc spare_spot_free {x y} {
  global spare_grid
  for {set dx -4} {$dx <= 4} {incr dx} {
    for {set dy -1} {$dy <= 1} {incr dy} {
      if {![info exists spare_grid([expr {$x + $dx}],[expr {$y + $dy}])]} {
        return 0
      }
    }
  }
  return 1
}

# The free spot nearest to a point, searched ring by ring out to 40 um.
proc spare_legal_spot {x y} {
  set x [expr {int(round($x))}]
  set y [expr {int(round($y))}]
  for {set ring 0} {$ring <= 40} {incr ring} {
    set best ""
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      set rest [expr {$ring - abs($dx)}]
      foreach dy [lsort -unique [list $rest [expr {-$rest}]]] {
        if {[spare_spot_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
          return [list [expr {$x + $dx}] [expr {$y + $dy}]]
        }
      }
    }
  }
  error "spares: no free spot within 40 um of ($x, $y)"
}

# REGISTERS
proc spare_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set registers {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend registers [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
  }
  return $registers
}

proc spare_distance {x1 y1 x2 y2} {
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# GROUP PLACES
# Centres on a checkerboard lattice of pitch d cover the plane within d (Manhattan): the
# diamonds of radius d around them tile it. A lattice point is kept when a register lies in
# its diamond. A point with more than per_group registers gets more groups, at the centroids
# of equal parts of them, so that groups follow register density. A point whose group had to
# move to a free spot may leave registers uncovered; each of those gets a group of its own.
proc spare_centres {distance per_group margin} {
  set registers [spare_registers]
  set reach [expr {$distance - $margin}]
  set points [dict create]
  foreach register $registers {
    lassign $register x y
    # Nearest lattice point with i + j even, in the rotated coordinates u = x + y, v = x - y.
    set u [expr {($x + $y) / (2.0 * $reach)}]
    set v [expr {($x - $y) / (2.0 * $reach)}]
    set a [expr {int(round($u))}]
    set b [expr {int(round($v))}]
    dict lappend points "$a,$b" $register
  }
  set centres {}
  set extras 0
  dict for {key members} $points {
    lassign [split $key ,] a b
    set cx [expr {($a + $b) * $reach}]
    set cy [expr {($a - $b) * $reach}]
    lappend centres [spare_legal_spot $cx $cy]
    set extra [expr {int(ceil([llength $members] / double($per_group))) - 1}]
    if {$extra > 0} {
      foreach part [lrange [spare_split $members [expr {$extra + 1}]] 1 end] {
        lassign [spare_centroid $part] px py
        lappend centres [spare_legal_spot $px $py]
        incr extras
      }
    }
  }
  set lattice [dict size $points]
  # Cover what the moves left out.
  set added 0
  foreach register $registers {
    lassign $register x y
    set covered 0
    foreach centre $centres {
      if {[spare_distance $x $y {*}$centre] <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend centres [spare_legal_spot $x $y]
      incr added
    }
  }
  puts "spares: $lattice lattice points, $extras groups for density, $added for cover"
  return $centres
}

proc spare_centroid {members} {
  set sx 0.0
  set sy 0.0
  foreach member $members {
    set sx [expr {$sx + [lindex $member 0]}]
    set sy [expr {$sy + [lindex $member 1]}]
  }
  return [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
}

# Splits registers into count parts of equal size along their longer spread.
proc spare_split {members count} {
  set xs [lsort -real [lmap member $members {lindex $member 0}]]
  set ys [lsort -real [lmap member $members {lindex $member 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $members]
  set parts {}
  set total [llength $sorted]
  for {set index 0} {$index < $count} {incr index} {
    lappend parts [lrange $sorted [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
  }
  return $parts
}

# THE GROUPS
# The register nearest to a point, for a spare flop's clock and for the group's region.
proc spare_nearest_register {registers x y} {
  set best ""
  set best_distance ""
  foreach register $registers {
    set distance [spare_distance $x $y [lindex $register 0] [lindex $register 1]]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [lindex $register 2]
      set best_distance $distance
    }
  }
  return $best
}

# Inputs go to the group's tie-low cell and outputs stay open, except a spare flop's: its
# clock is the clock net of the register nearest to it, so that the tree takes it as a sink
# of that register's gated branch, its scan enable is scan_en, and the chains take its scan
# input and output. The tie-high cell's output stays open for a later change that needs one.
# Combinational spares and ties are dont_touch; the flops stay free for the tree builder.
proc spare_group {group cx cy registers suffix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set tie_name [spare_name $group tielo 0]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1$suffix] $tie_name]
  set tie_net [odb::dbNet_create $block ${tie_name}_L]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  foreach {kind master count} [spare_kinds] {
    if {$kind eq "tielo"} {
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master$suffix] [spare_name $group $kind $index]]
      foreach iterm [$cell getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK {
            set nearest [spare_nearest_register $registers $cx $cy]
            $iterm connect [[$nearest findITerm CLK] getNet]
          }
          SE {
            $iterm connect $scan_enable
          }
          SI {}
          default {
            $iterm connect $tie_net
          }
        }
      }
      lappend cells $cell
    }
  }
  # Two rows of cells about the centre; the placer legalizes them.
  set width 0.0
  foreach cell $cells {
    set width [expr {$width + [[$cell getMaster] getWidth] / double($dbu)}]
  }
  set row_width [expr {$width / 2.0 + 0.6}]
  set x [expr {$cx - $row_width / 2.0}]
  set y $cy
  foreach cell $cells {
    set cell_width [expr {[[$cell getMaster] getWidth] / double($dbu)}]
    if {$x + $cell_width > $cx + $row_width / 2.0} {
      set x [expr {$cx - $row_width / 2.0}]
      set y [expr {$y + 0.27}]
    }
    $cell setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $cell setPlacementStatus PLACED
    set x [expr {$x + $cell_width}]
  }
  return $cells
}

# After global_connect, which skips dont_touch cells.
proc spare_dont_touch {cells} {
  foreach cell $cells {
    if {![string match SDFH* [[$cell getMaster] getName]]} {
      $cell setDoNotTouch 1
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
          $net setDoNotTouch 1
        }
      }
    }
  }
}

proc insert_spares {distance per_group margin} {
  spare_free_grid
  set centres [spare_centres $distance $per_group $margin]
  spare_groups 0 $centres
  puts "spares: [llength $centres] groups, [llength $centres] x 21 cells, within $distance um"
}

proc spare_groups {first centres} {
  set suffix _ASAP7_75t_[lindex [vt_tags] 0]
  set registers [spare_registers]
  set group $first
  set cells {}
  foreach centre $centres {
    lassign $centre cx cy
    lappend cells {*}[spare_group $group $cx $cy $registers $suffix]
    incr group
  }
  global_connect
  spare_dont_touch $cells
}

# COVER AFTER LEGALIZATION
# The legalizer can spread a group by up to about 7 um where rows are crowded, and the
# registers that stand in the SRAM pin channels are far from any spot outside them. A
# register that no complete group reaches within the distance, measured to the group's
# farthest cell, gets a group of its own, inside a channel if need be, and the caller
# legalizes again. The new spare flops join the chains when they are stitched by leaf.
proc spare_far_registers {distance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
      lassign [$inst getLocation] x y
      dict lappend groups $group [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  set far {}
  foreach register [spare_registers] {
    lassign $register x y
    set covered 0
    dict for {group cells} $groups {
      set reach 0.0
      foreach cell $cells {
        set reach [expr {max($reach, [spare_distance $x $y {*}$cell])}]
      }
      if {$reach <= $distance} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend far $register
    }
  }
  return [list [dict size $groups] $far]
}

proc cover_spares {distance} {
  lassign [spare_far_registers $distance] groups far
  spare_free_grid 0
  set centres {}
  foreach register $far {
    lassign $register x y
    set near 0
    foreach centre $centres {
      if {[spare_distance $x $y {*}$centre] <= $distance / 2.0} {
        set near 1
      }
    }
    if {!$near} {
      lappend centres [spare_legal_spot $x $y]
    }
  }
  spare_groups $groups $centres
  puts "spares: [llength $far] registers beyond $distance um after legalization, [llength $centres] groups added"
  spare_clocks
  return [llength $centres]
}

# Legalization moves the flops away from the group's centre, where their clock was chosen, so
# each spare flop takes the clock net of the register now nearest to it, before the tree.
proc spare_clocks {} {
  set registers [spare_registers]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_g\d+_sdfh_} [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set nearest [spare_nearest_register $registers [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set net [[$nearest findITerm CLK] getNet]
    set clock [$inst findITerm CLK]
    if {[$clock getNet] ne $net} {
      $clock disconnect
      $clock connect $net
      incr moved
    }
  }
  puts "spares: $moved spare flops moved to the clock of the register now nearest"
}
