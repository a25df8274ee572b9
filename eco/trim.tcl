# TRIMMED NETS
# A net that only loses pins keeps its wire, less the parts that served only the pins it
# lost. Its other wiring, on any layer, stays as revision A had it, where routing it again on
# M2 to M4 would have to rebuild its VIA45 and M5 landings.
#
# The router writes each segment and each via as a path of its own, joined to the others
# only where their shapes meet. The paths are read as the nodes of a graph, joined where
# their shapes overlap on a layer, with the pins still on the net as fixed nodes; a patch is
# a node that joins nothing, as in the extracted network. Each path
# in turn is left out if the pins stay joined without it; of those, the groups of paths
# that reach a pin the net lost are removed, and the rest put back. The paths left are
# written back as they were. Every shape written must be one of the old wire's shapes, and
# the new wire must join every pin outside the gap through its segments and vias, or the
# trim is refused.
#
# Paths on V4 and above are kept as fixed nodes too, with their M4 landings, so that the
# upper layers never change. None on M1 to M3 may come within 72 nm of a pin that the net
# lost. On a net with wire above M4, such paths are removed, and the pins that the rest no
# longer reaches (the gap) are routed again to it. A net with wire above M4 that gained pins
# keeps its wire in the same way, with the new pins as its gap. Any other net with a path
# near a lost pin is refused. A junction, a short or virtual path, a non-default rule, a
# colour or a pin marker in the encoding is refused too; a refused net is routed again whole.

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

# Whether a path lies on M4 and above and touches one of the upper paths given. Such a path
# is the landing of a VIA45 and stays, since the via's own M4 enclosure fails minimum area.
proc trim_landing {node rects adjacent upper} {
  foreach rect [dict get $rects $node] {
    if {![regexp {^(M[4-9]|V[4-9])$} [lindex $rect 0]]} {
      return 0
    }
  }
  foreach next [dict get $adjacent $node] {
    if {[dict exists $upper $next]} {
      return 1
    }
  }
  return 0
}

# Whether every pin node is reached from the first through nodes not left out. A patch is
# reached but leads nowhere, since it joins nothing in the extracted network.
proc trim_joined {adjacent pins out patches} {
  set seen [dict create [lindex $pins 0] 1]
  set stack [list [lindex $pins 0]]
  while {[llength $stack]} {
    set node [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $patches $node]} {
      continue
    }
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

# Trims the wire of a net that lost the pins given and may have gained others. Returns the
# number of shapes before and after and the pins left without wire, or 0 where the trim is
# refused (the wire is then unchanged and trim_refusal says why).
proc trim_wire {net lost {gained {}}} {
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
  # Nodes: path indices, and pin nodes p0, p1, ... for the pins still on the net. A patch (a
  # path of one point and its rectangles) fills metal for the layer's rules but joins nothing:
  # extraction builds the net's resistor network from segments and vias alone.
  set count [llength $paths]
  set patches [dict create]
  for {set index 0} {$index < $count} {incr index} {
    set kinds {}
    foreach item [lindex $paths $index 2] {
      lappend kinds [lindex $item 0]
    }
    if {"rect" in $kinds && "via" ni $kinds && [llength [lsearch -all -exact $kinds point]] == 1} {
      dict set patches $index 1
    }
  }
  set adjacent [dict create]
  set pins {}
  set pin_names {}
  set gap {}
  foreach iterm [$net getITerms] {
    if {$iterm in $gained} {
      lappend gap [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      continue
    }
    set pin p[llength $pins]
    lappend pins $pin
    lappend pin_names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    dict set rects $pin [trim_iterm_rects [list $iterm]]
  }
  foreach bterm [$net getBTerms] {
    set pin p[llength $pins]
    lappend pins $pin
    lappend pin_names [$bterm getName]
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
  if {![trim_joined $adjacent $pins {} $patches]} {
    set refusal "the pins left are not joined by the old wire"
    return 0
  }

  # UPPER WIRE
  # Paths on V4 and above stay, with what joins them to the pins, even where they only served
  # lost pins: revision B changes nothing above M4.
  set upper [dict create]
  for {set index 0} {$index < $count} {incr index} {
    if {[dict exists $rects $index]} {
      foreach rect [dict get $rects $index] {
        if {[regexp {^(M[5-9]|V[4-9])$} [lindex $rect 0]]} {
          dict set upper $index 1
        }
      }
    }
  }
  set anchors [concat $pins [dict keys $upper]]

  # LEAVE OUT
  set out [dict create]
  for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $rects $index]} {
      dict set out $index 1
      continue
    }
    dict set out $index 1
    if {![trim_joined $adjacent $anchors $out $patches]} {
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
    foreach node $members {
      if {!$reaches || [trim_landing $node $rects $adjacent $upper]} {
        dict unset out $node
      }
    }
  }
  if {![dict size $out] && ![llength $gap]} {
    set refusal "nothing to trim"
    return 0
  }

  # CLEARANCE AT THE LOST PINS
  # A kept shape on M1 to M3 over or beside a lost pin blocks the via that the pin's new net
  # needs, and the router is left with shorts there. On a net
  # with wire above M4 such paths are cut out, and the pins they served are routed again to
  # the wire that is left (the gap). Any other net is refused and routed again whole.
  set margin 72
  set near {}
  foreach rect $lost_rects {
    lassign $rect layer x1 y1 x2 y2
    foreach above {M1 M2 M3} {
      lappend near [list $above [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    }
  }
  set cut [dict create]
  for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $out $index] && [trim_overlap [dict get $rects $index] $near]} {
      dict set cut $index 1
    }
  }
  if {[dict size $cut] && (![dict size $upper] || [llength [$net getBTerms]])} {
    set refusal "path [lindex [dict keys $cut] 0] is within $margin nm of a pin that the net lost, on M1 to M3"
    return 0
  }
  if {[llength $gap] && (![dict size $upper] || [llength [$net getBTerms]])} {
    set refusal "new pins on a net with no wire above M4"
    return 0
  }
  if {[dict size $cut]} {
    foreach index [dict keys $cut] {
      dict set out $index 1
    }

    # Parts of what is left, joined through segments and vias, and the main part: the one with
    # the most paths above M4. A patch belongs to no part; it stays where it meets the main part.
    set part_of [dict create]
    set parts {}
    foreach node $nodes {
      if {[dict exists $out $node] || [dict exists $part_of $node] || [dict exists $patches $node]} {
        continue
      }
      set members [list $node]
      dict set part_of $node [llength $parts]
      for {set k 0} {$k < [llength $members]} {incr k} {
        foreach next [dict get $adjacent [lindex $members $k]] {
          if {![dict exists $out $next] && ![dict exists $part_of $next] && ![dict exists $patches $next]} {
            dict set part_of $next [llength $parts]
            lappend members $next
          }
        }
      }
      lappend parts $members
    }
    set main -1
    set best {-1 -1}
    foreach members $parts {
      set score {0 0}
      foreach node $members {
        if {[dict exists $upper $node]} {
          lset score 0 [expr {[lindex $score 0] + 1}]
        }
        if {$node in $pins} {
          lset score 1 [expr {[lindex $score 1] + 1}]
        }
      }
      if {[lindex $score 0] > [lindex $best 0] ||
          ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] > [lindex $best 1])} {
        set best $score
        set main [dict get $part_of [lindex $members 0]]
      }
    }

    # Every other part goes, and its pins join the gap. The main part keeps its stubs toward
    # the cut: a stub ends outside the margin, and removing it would change the metal around
    # the vias it joins (an isolated via enclosure can stand closer to the next wire than the
    # layer's spacing).
    foreach members $parts {
      set in_main [expr {[dict get $part_of [lindex $members 0]] == $main}]
      foreach node $members {
        if {$node in $pins} {
          if {!$in_main} {
            lappend gap [lindex $pin_names [string range $node 1 end]]
          }
        } elseif {!$in_main} {
          dict set out $node 1
        }
      }
    }
    foreach node [dict keys $patches] {
      set meets 0
      foreach next [dict get $adjacent $node] {
        if {[dict exists $part_of $next] && [dict get $part_of $next] == $main} {
          set meets 1
        }
      }
      if {!$meets} {
        dict set out $node 1
      }
    }
  }

  # BARE VIA ENCLOSURES
  # A kept via whose M2 or M3 enclosure meets no kept segment or pin there falls below the
  # layer's minimum area (a VIA23 on a VIA12 covers 504 nm2 of M2, against 666). The removed
  # segment that joined it is put back unless it comes near a lost pin, and a via that only
  # joined removed wire on that layer is a dead end and goes too.
  set kept_nodes {}
  foreach node $nodes {
    if {![dict exists $out $node]} {
      lappend kept_nodes $node
    }
  }
  foreach index $kept_nodes {
    if {$index in $pins || [lindex $paths $index 2 end 0] ne "via"} {
      continue
    }
    foreach rect [dict get $rects $index] {
      lassign $rect layer x1 y1 x2 y2
      if {$layer ni {M2 M3}} {
        continue
      }
      set vias [list $index]
      set joined 0
      foreach other $kept_nodes {
        if {$other eq $index || ![trim_overlap [list $rect] [dict get $rects $other]]} {
          continue
        }
        if {$other in $pins || [lindex $paths $other 2 end 0] ne "via"} {
          set joined 1
        } else {
          lappend vias $other
        }
      }
      if {$joined || ($x2 - $x1) * ($y2 - $y1) >= [expr {round([[[$block getTech] findLayer $layer] getArea] * 1e6)}]} {
        continue
      }
      set restored 0
      foreach other [dict keys $out] {
        if {[dict exists $cut $other] || ![dict exists $rects $other] || [lindex $paths $other 2 end 0] eq "via" ||
            [trim_overlap [dict get $rects $other] $near]} {
          continue
        }
        if {[trim_overlap [list $rect] [dict get $rects $other]]} {
          dict unset out $other
          set restored 1
        }
      }
      if {!$restored && [llength $vias] == 1} {
        dict set out $index 1
      }
    }
  }
  # A patch left without a kept segment or via beside it goes.
  foreach node [dict keys $patches] {
    set meets 0
    foreach next [dict get $adjacent $node] {
      if {![dict exists $out $next] && ![dict exists $patches $next] && $next ni $pins} {
        set meets 1
      }
    }
    if {!$meets} {
      dict set out $node 1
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
  # The old wire is kept on a second scratch net until the new one is seen to join every pin
  # that is not in the gap, as extraction joins them (open_pins in eco/wires.tcl).
  set backup [odb::dbNet_create $block "trim_backup_[$net getId]"]
  [odb::dbWire_create $backup] append $wire
  odb::dbWire_destroy $wire
  $new_wire attach $net
  odb::dbNet_destroy $scratch
  set open [open_pins $net $gap]
  if {[llength $open]} {
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append [$backup getWire]
    odb::dbNet_destroy $backup
    set refusal "the trimmed wire leaves [join $open {, }] open"
    return 0
  }
  odb::dbNet_destroy $backup

  return [list [llength $old_shapes] [llength $new_shapes] $gap]
}
