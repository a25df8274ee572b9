# WIRES
# Shared by the metal-only routing step and the trimming of nets that only lose pins.

proc find_via {block name} {
  set via [[[$block getDb] getTech] findVia $name]
  if {$via eq "NULL"} {
    set via [$block findVia $name]
  }
  return $via
}

# The offsets of a wire's patches, in order, from its raw data.
proc wire_patch_offsets {wire} {
  set offsets {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend offsets [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                         [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
      incr i 3
    }
  }
  return $offsets
}

# WIRE SHAPES
# One entry a shape, in the wire's own order: a segment as its layer and rectangle, a via as
# its name and origin. Patches (RECT in DEF) follow, since the path iterator leaves them out.
# The decoder gives a patch's reference point but not its offsets, so these are read from the
# wire's raw data, where a patch is an opcode 14 and three operands.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via [$via getName] [$point getX] [$point getY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  set offsets [wire_patch_offsets $wire]
  if {![llength $offsets]} {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set patch 0
  while {[set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$operation in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                         $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$operation == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$operation == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$operation == $odb::dbWireDecoder_RECT} {
      lassign [lindex $offsets $patch] x1 y1 x2 y2
      lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      incr patch
    }
  }
  if {$patch != [llength $offsets]} {
    error "metal_route: [$net getName]: $patch patches decoded, [llength $offsets] in the raw data"
  }
  return $shapes
}

# OPEN PINS
# A net's wire segments, vias and pin shapes are joined where they touch on one layer. A patch
# joins nothing: extraction builds a net's resistor network from its segments and vias alone,
# so a patch that fills the gap between two via enclosures leaves them apart in the network.
# Returns the pins that are not joined to the first one, of the pins not named in skip.
proc open_pins {net {skip {}}} {
  set groups {}
  set shapes [wire_shapes $net]
  if {[$net getWire] ne "NULL"} {
    set shapes [lrange $shapes 0 end-[llength [wire_patch_offsets [$net getWire]]]]
  }
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - name x y
      set boxes {}
      foreach box [[find_via [$net getBlock] $name] getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                         [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
      lappend groups $boxes
    } else {
      lappend groups [list $shape]
    }
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$pin in $skip} {
      continue
    }
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend pins $pin
    lappend groups $boxes
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $skip} {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [$bterm getName]
    lappend groups $boxes
  }

  set count [llength $groups]
  for {set i 0} {$i < $count} {incr i} {
    set root($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set touch 0
      foreach a [lindex $groups $i] {
        foreach b [lindex $groups $j] {
          lassign $a layer_a ax1 ay1 ax2 ay2
          lassign $b layer_b bx1 by1 bx2 by2
          if {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
            set touch 1
            break
          }
        }
        if {$touch} {
          break
        }
      }
      if {$touch} {
        set a $i
        while {$root($a) != $a} {
          set a $root($a)
        }
        set b $j
        while {$root($b) != $b} {
          set b $root($b)
        }
        set root($a) $b
      }
    }
  }

  set open {}
  set first ""
  set index [expr {$count - [llength $pins]}]
  foreach pin $pins {
    set a $index
    while {$root($a) != $a} {
      set a $root($a)
    }
    if {$first eq ""} {
      set first $a
    } elseif {$a != $first} {
      lappend open $pin
    }
    incr index
  }
  return $open
}
