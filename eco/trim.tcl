# TRIMMED NETS
# A net that only loses pins keeps its wire, less the parts that served only the pins it
# lost. Its other wiring, on any layer, stays as revision A had it. Routing it again from
# scratch on M2 to M4 instead dropped a VIA45 and its M5 landing on the trunk of net1466 in
# the trial, where only two loads on a northern branch had left the net.
#
# The router writes each segment and each via as a path of its own, joined to the others
# only where their shapes meet. The paths are read as the nodes of a graph, joined where
# their shapes overlap on a layer, with the pins still on the net as fixed nodes. Each path
# in turn is left out if the pins stay joined without it; of those, the groups of paths
# that reach a pin the net lost are removed, and the rest put back. The paths left are
# written back as they were. Every shape written must be one of the old wire's shapes, and none on M1 to M3
# may come within 72 nm of a pin that the net lost, or the trim is refused. A junction, a short or virtual path, a
# non-default rule, a colour or a pin marker in the encoding is refused too; a refused net is
# routed again instead.

# Pin rectangles of the net, as layer, x1, y1, x2, y2.
proc trim_pin_rects {net} {
  set rects {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend rects [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $rects
}

proc trim_touches {rects layer x1 y1 x2 y2} {
  foreach rect $rects {
    lassign $rect pin_layer px1 py1 px2 py2
    if {$pin_layer eq $layer && $px1 <= $x2 && $x1 <= $px2 && $py1 <= $y2 && $y1 <= $py2} {
      return 1
    }
  }
  return 0
}

# The rectangles of some instance pins, as above.
proc trim_iterm_rects {iterms} {
  set rects {}
  foreach iterm $iterms {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend rects [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $rects
}

# Whether two lists of rectangles (layer, x1, y1, x2, y2) overlap on a layer.
proc trim_overlap {rects_a rects_b} {
  foreach a $rects_a {
    lassign $a layer ax1 ay1 ax2 ay2
    foreach b $rects_b {
      lassign $b layer_b bx1 by1 bx2 by2
      if {$layer eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
        return 1
      }
    }
  }
  return 0
}

# Whether every pin node is reached from the first through nodes not left out.
proc trim_joined {adjacent pins out} {
  set seen [dict create [lindex $pins 0] 1]
  set stack [list [lindex $pins 0]]
  while {[llength $stack]} {
    set node [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach next [dict get $adjacent $node] {
      if {![dict exists $seen $next] && ![dict exists $out $next]} {
        dict set seen $next 1
        lappend stack $next
      }
    }
  }
  foreach pin $pins {
    if {![dict exists $seen $pin]} {
      return 0
    }
  }
  return 1
}

# Trims the wire of a net that lost the pins given. Returns the number of shapes before and
# after, or 0 where the trim is refused (the wire is then unchanged and trim_refusal says why).
proc trim_wire {net lost} {
  upvar #0 trim_refusal refusal
  set refusal ""
  set block [$net getBlock]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set refusal "no wire"
    return 0
  }
  set old_shapes [wire_shapes $net]
  set offsets [wire_patch_offsets $wire]

  # PATHS
  # Each path as its layer, wire type and items (point x y ext, via object, rect offsets),
  # with the path of each junction id.
  set paths {}
  set path_of [dict create]
  set rects [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set patch 0
  set items {}
  while {1} {
    set operation [$decoder next]
    if {$operation == $odb::dbWireDecoder_PATH || $operation == $odb::dbWireDecoder_END_DECODE} {
      if {[llength $items]} {
        lappend paths [list $layer $type $items]
      }
      if {$operation == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      set layer [$decoder getLayer]
      set type [$decoder getWireType]
      set items {}
      continue
    }
    set index [llength $paths]
    if {$operation == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
      lappend items [list point $x $y ""]
      dict set path_of [$decoder getJunctionId] $index
    } elseif {$operation == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y ext
      lappend items [list point $x $y $ext]
      dict set path_of [$decoder getJunctionId] $index
    } elseif {$operation == $odb::dbWireDecoder_VIA || $operation == $odb::dbWireDecoder_TECH_VIA} {
      lappend items [list via [expr {$operation == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]]
      dict set path_of [$decoder getJunctionId] $index
    } elseif {$operation == $odb::dbWireDecoder_RECT} {
      set offset [lindex $offsets $patch]
      incr patch
      lappend items [list rect {*}$offset]
      lassign $offset x1 y1 x2 y2
      dict lappend rects $index [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    } else {
      set refusal "opcode $operation in the encoding"
      return 0
    }
    if {[$decoder getColor] ni {NULL 0}} {
      set refusal "colour in the encoding"
      return 0
    }
  }

  # SHAPES OF EACH PATH
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set id [$path_shape cget -junction_id]
      if {![dict exists $path_of $id]} {
        set refusal "a shape of junction $id has no path"
        return 0
      }
      set index [dict get $path_of $id]
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          dict lappend rects $index [list [[$box getTechLayer] getName] [expr {[$box xMin] + [$point getX]}] \
            [expr {[$box yMin] + [$point getY]}] [expr {[$box xMax] + [$point getX]}] [expr {[$box yMax] + [$point getY]}]]
        }
      } else {
        dict lappend rects $index [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  # GRAPH
  # Nodes: path indices, and pin nodes p0, p1, ... for the pins still on the net.
  set count [llength $paths]
  set adjacent [dict create]
  set pins {}
  foreach iterm [$net getITerms] {
    set pin p[llength $pins]
    lappend pins $pin
    dict set rects $pin [trim_iterm_rects [list $iterm]]
  }
  foreach bterm [$net getBTerms] {
    set pin p[llength $pins]
    lappend pins $pin
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set rects $pin $boxes
  }
  set nodes {}
  for {set index 0} {$index < $count} {incr index} {
    if {[dict exists $rects $index]} {
      lappend nodes $index
    }
  }
  lappend nodes {*}$pins
  foreach node $nodes {
    dict set adjacent $node {}
  }
  for {set i 0} {$i < [llength $nodes]} {incr i} {
    set a [lindex $nodes $i]
    for {set j [expr {$i + 1}]} {$j < [llength $nodes]} {incr j} {
      set b [lindex $nodes $j]
      if {[trim_overlap [dict get $rects $a] [dict get $rects $b]]} {
        dict lappend adjacent $a $b
        dict lappend adjacent $b $a
      }
    }
  }
  if {![trim_joined $adjacent $pins {}]} {
    set refusal "the pins left are not joined by the old wire"
    return 0
  }

  # LEAVE OUT
  set out [dict create]
  for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $rects $index]} {
      dict set out $index 1
      continue
    }
    dict set out $index 1
    if {![trim_joined $adjacent $pins $out]} {
      dict unset out $index
    }
  }
  # What the pass leaves out is also every piece that only doubles another, such as a short
  # segment inside a via stack or a patch, which the rules may need. Of the paths left out,
  # only groups that reach a pin the net lost stay out: the branches to those pins.
  set lost_rects [trim_iterm_rects $lost]
  set group [dict create]
  foreach index [dict keys $out] {
    if {[dict exists $group $index] || ![dict exists $rects $index]} {
      continue
    }
    set members [list $index]
    dict set group $index 1
    set reaches 0
    for {set k 0} {$k < [llength $members]} {incr k} {
      set node [lindex $members $k]
      if {[trim_overlap [dict get $rects $node] $lost_rects]} {
        set reaches 1
      }
      foreach next [dict get $adjacent $node] {
        if {[dict exists $out $next] && ![dict exists $group $next]} {
          dict set group $next 1
          lappend members $next
        }
      }
    }
    if {!$reaches} {
      foreach node $members {
        dict unset out $node
      }
    }
  }
  if {![dict size $out]} {
    set refusal "nothing to trim"
    return 0
  }
  # A kept shape on M1 to M3 over or beside a lost pin blocks the via that the pin's new net
  # needs: in a first trial without this, the router was left with shorts there.
  set margin 72
  set near {}
  foreach rect $lost_rects {
    lassign $rect layer x1 y1 x2 y2
    foreach above {M1 M2 M3} {
      lappend near [list $above [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $out $index] && [trim_overlap [dict get $rects $index] $near]} {
      set refusal "path $index is within $margin nm of a pin that the net lost, on M1 to M3"
      return 0
    }
  }

  # WRITE
  set new_wire [odb::dbWire_create $block]
  set encoder [odb::dbWireEncoder]
  $encoder begin $new_wire
  for {set index 0} {$index < $count} {incr index} {
    if {[dict exists $out $index]} {
      continue
    }
    lassign [lindex $paths $index] layer type items
    $encoder newPath $layer $type
    foreach item $items {
      set values [lassign $item kind]
      switch -- $kind {
        point {
          lassign $values x y ext
          if {$ext eq ""} {
            $encoder addPoint $x $y
          } else {
            $encoder addPoint $x $y $ext
          }
        }
        via {
          if {[string match *dbTechVia* $values]} {
            $encoder addTechVia $values
          } else {
            $encoder addVia $values
          }
        }
        rect {
          $encoder addRect {*}$values
        }
      }
    }
  }
  $encoder end

  # CHECK
  # The new wire goes to a scratch net first: every shape must be one of the old wire's.
  set scratch [odb::dbNet_create $block "trim_scratch_[$net getId]"]
  $new_wire attach $scratch
  set old [dict create]
  foreach shape $old_shapes {
    dict incr old $shape
  }
  set new_shapes [wire_shapes $scratch]
  foreach shape $new_shapes {
    if {![dict exists $old $shape]} {
      odb::dbNet_destroy $scratch
      set refusal "shape $shape is not one of the old wire's"
      return 0
    }
  }
  odb::dbWire_destroy $wire
  $new_wire attach $net
  odb::dbNet_destroy $scratch
  return [list [llength $old_shapes] [llength $new_shapes]]
}
