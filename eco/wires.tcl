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
