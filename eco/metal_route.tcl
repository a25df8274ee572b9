source flow/common.tcl

proc supply_net {net} {
  expr {[$net getSigType] in {POWER GROUND}}
}

proc find_via {block name} {
  set via [[[$block getDb] getTech] findVia $name]
  if {$via eq "NULL"} {
    set via [$block findVia $name]
  }
  return $via
}

# WIRE SHAPES
# One entry a shape, in the wire's own order: a segment as its layer and rectangle, a via as
# its name and origin.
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
  return $shapes
}

# CHANGED NETS
read_db $::env(ECO_ROUTE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set changed {}
set file [open $::env(ECO_ROUTE_NETS)]
foreach name [split [read $file] \n] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal_route: no net $name"
  }
  if {[supply_net $net] || [$net isSpecial]} {
    error "metal_route: $name is a special net"
  }
  dict set changed $name 1
}
close $file

set held {}
foreach net [$block getNets] {
  if {![supply_net $net] && ![dict exists $changed [$net getName]]} {
    dict set held [$net getName] [wire_shapes $net]
  }
}
puts "metal_route: [dict size $changed] nets to route, [dict size $held] held"

# DRC MARKERS
# The router does not check a routed shape against the corner spacing of a fixed one, and it
# routes with the held nets fixed. So the changed nets are checked here, where every net is a
# plain net, in a box around each. Returns the markers that name a changed net, each as its
# type, layer, box in database units and nets.
proc changed_markers {boxes directory changed} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
  set markers {}
  set index 0
  foreach box $boxes {
    incr index
    set report $directory/drc_$index.rpt
    file delete $report
    drt::check_drc -box $box -output_file $report
    set file [open $report]
    set text [read $file]
    close $file
    foreach {- type sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
      set nets {}
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
      foreach net $nets {
        if {[dict exists $changed $net]} {
          set box {}
          foreach value [list $x1 $y1 $x2 $y2] {
            lappend box [expr {round($value * $dbu)}]
          }
          dict set markers [list $type $layer $box $nets] 1
          break
        }
      }
    }
  }
  return [dict keys $markers]
}

# ROUNDS
# Each round routes in a session of its own, since the router keeps the design that it read
# first and would not see new guards. A marker against a held net becomes a guard on that net,
# the marker's box grown by 4 nm, more than the 2 nm between M2's corner spacing (20 nm) and
# the 18 nm that the router keeps from a fixed shape.
set bottom [expr {[info exists ::env(ECO_MIN_ROUTING_LAYER)] ? $::env(ECO_MIN_ROUTING_LAYER) : "M2"}]
set top [expr {[info exists ::env(ECO_MAX_ROUTING_LAYER)] ? $::env(ECO_MAX_ROUTING_LAYER) : "M4"}]
set work $::env(ECO_ROUTE_WORK)
file mkdir $work
set guards {}
set scratch ""
for {set round 1} {1} {incr round} {
  set prefix $work/round$round
  set file [open ${prefix}_guards.txt w]
  puts -nonewline $file [join $guards \n]
  close $file
  set start [clock seconds]
  if {[catch {exec env ECO_ROUTE_GUARDS=${prefix}_guards.txt ECO_ROUTE_ROUND=$prefix \
                ECO_MIN_ROUTING_LAYER=$bottom ECO_MAX_ROUTING_LAYER=$top \
                openroad -exit -no_init -threads $::env(THREADS) eco/metal_route_round.tcl > $prefix.log 2>@1}]} {
    error "metal_route: round $round failed, see $prefix.log"
  }
  puts "metal_route: round $round, routed on $bottom to $top with [llength $guards] guards ([expr {[clock seconds] - $start}] s)"

  # COPY
  # A wire is copied as raw data, which holds layer, via and pin numbers. They agree because
  # both databases were read from one file, once the block vias that the router made are
  # added here in the same order.
  if {$scratch ne ""} {
    odb::dbDatabase_destroy $scratch
  }
  set scratch [odb::dbDatabase_create]
  odb::read_db $scratch $prefix.odb
  set scratch_block [[$scratch getChip] getBlock]
  foreach via [$scratch_block getVias] {
    set copy [$block findVia [$via getName]]
    if {$copy eq "NULL"} {
      set copy [odb::dbVia_copy $block $via]
    }
    if {[$copy getId] != [$via getId]} {
      error "metal_route: via [$via getName] is number [$via getId] in the route and [$copy getId] here"
    }
  }
  set boxes {}
  set margin [$block getDbUnitsPerMicron]
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set routed_net [$scratch_block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[$routed_net getWire] ne "NULL"} {
      [odb::dbWire_create $net] append [$routed_net getWire]
      set xs {}
      set ys {}
      foreach shape [wire_shapes $net] {
        if {[lindex $shape 0] eq "via"} {
          lassign $shape - - x y
          lappend xs $x
          lappend ys $y
        } else {
          lassign $shape - x1 y1 x2 y2
          lappend xs $x1 $x2
          lappend ys $y1 $y2
        }
      }
      lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                       [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    }
    $net clearGuides
    foreach guide [$routed_net getGuides] {
      set via_layer [$guide getViaLayer]
      if {$via_layer ne "NULL"} {
        set via_layer [$tech findLayer [$via_layer getName]]
      }
      set layer [$tech findLayer [[$guide getLayer] getName]]
      set copy [odb::dbGuide_create $net $layer $via_layer [$guide getBox] [$guide isCongested]]
      $copy setIsJumper [$guide isJumper]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
    }
  }

  # CHECK
  set start [clock seconds]
  file mkdir ${prefix}_drc
  set markers [changed_markers $boxes ${prefix}_drc $changed]
  puts "metal_route: round $round, [llength $markers] DRC markers on changed nets ([expr {[clock seconds] - $start}] s)"
  foreach marker $markers {
    puts "  $marker"
  }
  if {![llength $markers]} {
    break
  }
  if {$round == 3} {
    error "metal_route: DRC markers on changed nets after $round rounds"
  }
  foreach marker $markers {
    lassign $marker type layer box nets
    lassign $box x1 y1 x2 y2
    foreach name $nets {
      if {![dict exists $changed $name]} {
        lappend guards [list $name $layer [expr {$x1 - 4}] [expr {$y1 - 4}] [expr {$x2 + 4}] [expr {$y2 + 4}]]
      }
    }
  }
}
set routed $work/routed.odb
write_db $routed

# OPEN PINS
# A net's wire segments, vias and pin shapes are joined where they touch on one layer. Returns
# the pins that are not joined to the first one.
proc open_pins {net} {
  set groups {}
  foreach shape [wire_shapes $net] {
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
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lappend groups $boxes
  }
  foreach bterm [$net getBTerms] {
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

# CHECKS
# The written database is read back and compared with the input and with the router's wires.
set result [odb::dbDatabase_create]
odb::read_db $result $routed
set result_block [[$result getChip] getBlock]
set result_tech [$result getTech]
set dbu [$result_block getDbUnitsPerMicron]
set bottom_level [[$result_tech findLayer $bottom] getRoutingLevel]
set top_level [[$result_tech findLayer $top] getRoutingLevel]
set failures {}

foreach name [dict keys $changed] {
  set net [$result_block findNet $name]
  set shapes [wire_shapes $net]
  if {$shapes ne [wire_shapes [$scratch_block findNet $name]]} {
    lappend failures "$name: copied wire differs from the routed one"
  }
  set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pin_count < 2} {
    puts [format "%-32s %d pin, not routed" $name $pin_count]
    continue
  }
  if {![llength $shapes]} {
    lappend failures "$name: not routed"
    continue
  }
  set lengths {}
  set vias {}
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      set via [find_via $result_block [lindex $shape 1]]
      set low [[$via getBottomLayer] getRoutingLevel]
      set high [[$via getTopLayer] getRoutingLevel]
      dict incr vias [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
      # The lowest via may reach down one layer, to the pins.
      if {$high > $top_level || $low < $bottom_level - 1} {
        lappend failures "$name: via [lindex $shape 1] outside $bottom to $top"
      }
    } else {
      lassign $shape layer x1 y1 x2 y2
      set level [[$result_tech findLayer $layer] getRoutingLevel]
      if {$level < $bottom_level || $level > $top_level} {
        lappend failures "$name: wire on $layer"
      }
      set dx [expr {$x2 - $x1}]
      set dy [expr {$y2 - $y1}]
      dict incr lengths $layer [expr {max($dx, $dy) - min($dx, $dy)}]
    }
  }
  set open [open_pins $net]
  if {[llength $open]} {
    lappend failures "$name: open at [join $open {, }]"
  }
  set layers {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend layers [format "%s %.2f" $layer [expr {[dict get $lengths $layer] / double($dbu)}]]
  }
  set via_counts {}
  foreach pair [lsort [dict keys $vias]] {
    lappend via_counts "$pair [dict get $vias $pair]"
  }
  set total [expr {[tcl::mathop::+ 0 {*}[dict values $lengths]] / double($dbu)}]
  puts [format "%-32s %7.2f um  %s  vias %s" $name $total [join $layers ", "] [join $via_counts ", "]]
}

set differing 0
dict for {name shapes} $held {
  set net [$result_block findNet $name]
  if {$net eq "NULL" || [wire_shapes $net] ne $shapes} {
    incr differing
    if {$differing <= 10} {
      lappend failures "$name: held wiring differs from the input"
    }
  }
}
puts "metal_route: [dict size $held] held nets compared, $differing differ"

if {[llength $failures]} {
  puts [join $failures \n]
  error "metal_route: [llength $failures] failures"
}
set output $::env(ECO_ROUTE_OUT)
file rename -force $routed $output
puts "metal_route: $output written"
