source flow/common.tcl
source eco/wires.tcl

proc supply_net {net} {
  expr {[$net getSigType] in {POWER GROUND}}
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
set work $::env(ECO_ROUTE_WORK)
file mkdir $work
# Held nets that an earlier run of this step released (see DRC below) are routed too.
if {[file exists $work/release.txt]} {
  set file [open $work/release.txt]
  foreach name [split [string trim [read $file]] \n] {
    if {[dict exists $held $name]} {
      dict unset held $name
      dict set changed $name 1
      puts "metal_route: $name, released by an earlier run, is routed again"
    }
  }
  close $file
}
puts "metal_route: [dict size $changed] nets to route, [dict size $held] held"

# ROUTE
# The router runs in a session of its own, where the held nets are special. It destroys the
# wires of every net in its block, so only the changed nets are taken from its database.
set bottom [expr {[info exists ::env(ECO_MIN_ROUTING_LAYER)] ? $::env(ECO_MIN_ROUTING_LAYER) : "M2"}]
set top [expr {[info exists ::env(ECO_MAX_ROUTING_LAYER)] ? $::env(ECO_MAX_ROUTING_LAYER) : "M4"}]

# GAPS
# A trimmed net whose cut left pins without wire keeps the rest of its wire, and the router
# joins those pins to it. In the router's session the net has only the cut-off pins and one
# port whose shapes are the kept segment nearest to them (the anchor), and every other kept
# shape is an obstruction, so that no other net is routed over it.
proc rect_distance {a b} {
  lassign $a - ax1 ay1 ax2 ay2
  lassign $b - bx1 by1 bx2 by2
  expr {max($bx1 - $ax2, $ax1 - $bx2, 0) + max($by1 - $ay2, $ay1 - $by2, 0)}
}

set gaps [dict create]
if {[info exists ::env(ECO_ROUTE_GAPS)] && [file exists $::env(ECO_ROUTE_GAPS)]} {
  set file [open $::env(ECO_ROUTE_GAPS)]
  while {[gets $file line] >= 0} {
    if {[llength $line]} {
      dict set gaps [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $file
}
# A net whose gap an earlier run of this step gave up (see DRC below) is routed again whole.
if {[file exists $work/whole.txt]} {
  set file [open $work/whole.txt]
  foreach name [split [string trim [read $file]] \n] {
    if {[dict exists $gaps $name]} {
      dict unset gaps $name
      puts "metal_route: $name, whose gap an earlier run gave up, is routed again whole"
    }
  }
  close $file
}
set bottom_level [[$tech findLayer $bottom] getRoutingLevel]
set top_level [[$tech findLayer $top] getRoutingLevel]
set file [open $work/gap.txt w]
dict for {name gap_pins} $gaps {
  set net [$block findNet $name]
  set pin_rects {}
  foreach iterm [$net getITerms] {
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $gap_pins} {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend pin_rects [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  set kept {}
  set anchor {}
  set anchor_distance {}
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via_name x y
      foreach box [[find_via $block $via_name] getBoxes] {
        lappend kept [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
      continue
    }
    lappend kept $shape
    lassign $shape layer x1 y1 x2 y2
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level < $bottom_level || $level > $top_level || max($x2 - $x1, $y2 - $y1) < 200} {
      continue
    }
    foreach pin_rect $pin_rects {
      set distance [rect_distance $shape $pin_rect]
      if {$anchor_distance eq "" || $distance < $anchor_distance} {
        set anchor $shape
        set anchor_distance $distance
      }
    }
  }
  if {![llength $anchor]} {
    error "metal_route: $name keeps no segment on $bottom to $top to join its gap to"
  }
  set port [list $anchor]
  set obstructions {}
  foreach rect $kept {
    if {$rect eq $anchor} {
      continue
    }
    lassign $rect layer x1 y1 x2 y2
    lassign $anchor anchor_layer ax1 ay1 ax2 ay2
    if {$layer eq $anchor_layer && $x1 <= $ax2 && $ax1 <= $x2 && $y1 <= $ay2 && $ay1 <= $y2} {
      lappend port $rect
    } else {
      lappend obstructions $rect
    }
  }
  puts "metal_route: $name joins [join $gap_pins {, }] to its kept wire at $anchor\
        ([format %.3f [expr {$anchor_distance / double([$block getDbUnitsPerMicron])}]] um away)"
  puts $file [list $name $gap_pins $port $obstructions]
}
close $file

# The gap of a net that is left with violations is given up: the net is written to
# whole.txt and the step stops, to be run again with that net routed whole.
proc give_up_gaps {names} {
  global work
  set file [open $work/whole.txt a]
  puts $file [join $names \n]
  close $file
  puts "metal_route: released the gaps of [join $names {, }], to be routed again whole"
  error "metal_route: run again with the released nets"
}

# A changed net with fewer than two pins has nothing to route and is held without shapes, so
# that it loses its old wire and guides.
#
# Where a held wire blocks every access to a pin of a changed net, the router ends with
# violations between the two, such as a short or an end-of-line keep-out. The held
# nets named in the router's violations are then routed with the changed ones, at most twice.
proc route_attempt {work bottom top} {
  global held changed block gaps
  set file [open $work/held.txt w]
  dict for {name shapes} $held {
    puts $file [list $name {*}$shapes]
  }
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      puts $file [list $name]
    }
  }
  close $file
  file delete $work/route_drc.rpt
  set failed [catch {exec env ECO_ROUTE_HELD=$work/held.txt ECO_ROUTE_GAPS=$work/gap.txt ECO_ROUTE_SCRATCH=$work/route \
                       ECO_MIN_ROUTING_LAYER=$bottom ECO_MAX_ROUTING_LAYER=$top \
                       openroad -exit -no_init -threads $::env(THREADS) eco/route_changed.tcl > $work/route.log 2>@1}]
  if {!$failed} {
    return {}
  }
  if {![file exists $work/route_drc.rpt]} {
    error "metal_route: routing failed, see $work/route.log"
  }
  set file [open $work/route_drc.rpt]
  set text [read $file]
  close $file
  set blocking [dict create]
  set given_up [dict create]
  foreach {- sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source] && [dict exists $held [string range $source 4 end]]} {
        dict set blocking [string range $source 4 end] 1
      }
      if {[string match net:* $source] && [dict exists $gaps [string range $source 4 end]]} {
        dict set given_up [string range $source 4 end] 1
      }
    }
  }
  if {![dict size $blocking] && [dict size $given_up]} {
    give_up_gaps [dict keys $given_up]
  }
  if {![dict size $blocking]} {
    error "metal_route: routing left violations between changed nets only, see $work/route_drc.rpt"
  }
  return [dict keys $blocking]
}

set start [clock seconds]
for {set attempt 1} {1} {incr attempt} {
  set blocking [route_attempt $work $bottom $top]
  if {![llength $blocking]} {
    break
  }
  if {$attempt == 3} {
    error "metal_route: violations after $attempt routes, see $work/route_drc.rpt"
  }
  foreach name $blocking {
    set upper {}
    foreach shape [dict get $held $name] {
      set layer [lindex $shape [expr {[lindex $shape 0] eq "via" ? 1 : 0}]]
      if {[lindex $shape 0] eq "via"} {
        set layer [[[find_via $block $layer] getTopLayer] getName]
      }
      if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $top] getRoutingLevel]} {
        dict set upper $layer 1
      }
    }
    puts "metal_route: route $attempt left violations on held net $name, which is routed again\
          [expr {[dict size $upper] ? "(it had wire on [join [lsort [dict keys $upper]] {, }])" : ""}]"
    dict unset held $name
    dict set changed $name 1
    set file [open $work/release.txt a]
    puts $file $name
    close $file
  }
}
set file [open $work/routed_nets.txt w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file
puts "metal_route: [dict size $changed] nets routed on $bottom to $top, 0 violations\
      ([expr {[clock seconds] - $start}] s)"

# COPY
# A wire is copied as raw data, which holds layer, via and pin numbers. They agree because
# both databases were read from one file, once the block vias that the router made are added
# here in the same order.
set scratch [odb::dbDatabase_create]
odb::read_db $scratch $work/route.odb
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

# A net with a gap gets its kept wire from the input database, then the route.
set input [odb::dbDatabase_create]
odb::read_db $input $::env(ECO_ROUTE_DB)
set input_block [[$input getChip] getBlock]

proc copy_wire {name} {
  global block scratch_block input_block gaps
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  if {[dict exists $gaps $name]} {
    $wire append [[$input_block findNet $name] getWire]
  }
  set routed_wire [[$scratch_block findNet $name] getWire]
  if {$routed_wire ne "NULL"} {
    $wire append $routed_wire
  }
}

foreach name [dict keys $changed] {
  copy_wire $name
  set net [$block findNet $name]
  $net clearGuides
  foreach guide [[$scratch_block findNet $name] getGuides] {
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

# DRC
# The router does not check a routed shape against the corner spacing of a fixed one, so it
# leaves such errors against held nets. The written database is checked in a session of its
# own, where every net is a plain net, in a box 1 um around each changed net. A session keeps
# the design that its checker read first and does not follow patches added later, so every
# check reads the database again. Returns the markers that name a changed net, each as its
# type, layer, box in database units and nets, and the number of markers in the boxes that
# name held nets alone.
proc changed_markers {database directory} {
  global block changed
  file mkdir $directory
  set margin [$block getDbUnitsPerMicron]
  set reports {}
  set file [open $directory/boxes.txt w]
  foreach name [dict keys $changed] {
    set xs {}
    set ys {}
    foreach shape [wire_shapes [$block findNet $name]] {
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
    if {[llength $xs]} {
      set report $directory/[string map {\\ ""} $name].rpt
      file delete $report
      lappend reports $report
      puts $file [list $report [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    }
  }
  close $file

  set check {
    read_db $::env(ECO_CHECK_DB)
    set file [open $::env(ECO_CHECK_BOXES)]
    while {[gets $file line] >= 0} {
      set box [lassign $line report]
      drt::check_drc -box $box -output_file $report
    }
  }
  if {[catch {exec env ECO_CHECK_DB=$database ECO_CHECK_BOXES=$directory/boxes.txt \
                openroad -exit -no_init -threads $::env(THREADS) << $check > $directory/check.log 2>@1}]} {
    error "metal_route: DRC check failed, see $directory/check.log"
  }

  set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
  set markers {}
  foreach report $reports {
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
      set corners {}
      foreach value [list $x1 $y1 $x2 $y2] {
        lappend corners [expr {round($value * $margin)}]
      }
      set kind held
      foreach net $nets {
        if {[dict exists $changed $net]} {
          set kind changed
        }
      }
      dict set markers [list $type $layer $corners $nets] $kind
    }
  }
  set changed_markers {}
  set held_count 0
  dict for {marker kind} $markers {
    if {$kind eq "changed"} {
      lappend changed_markers $marker
    } else {
      incr held_count
    }
  }
  return [list $changed_markers $held_count]
}

# SAME-NET MARKERS
# The checker, run on a written database, also reports spacing and end-of-line markers with
# one net as their only source, whose box lies inside that net's own wire on the layer: a
# "gap" between two via enclosures that the wire segment between them fills. It reports them
# on the held nets of the input as well, which the router had routed with no violation. A
# marker with a single net whose box one shape of that net on the layer contains is such a
# marker; it is listed and not repaired.
proc net_layer_rects {net layer} {
  set rects {}
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - name x y
      foreach box [[find_via [$net getBlock] $name] getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
          lappend rects [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                           [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      }
    } elseif {[lindex $shape 0] eq $layer} {
      lappend rects [lrange $shape 1 4]
    }
  }
  return $rects
}

proc inside_own_metal {marker} {
  global block
  lassign $marker type layer corners nets
  if {[llength $nets] != 1 || $type ni {{Metal Spacing} Lef58EolKeepOut Lef58SpacingEndOfLine}} {
    return 0
  }
  lassign $corners x1 y1 x2 y2
  foreach rect [net_layer_rects [$block findNet [lindex $nets 0]] $layer] {
    lassign $rect left bottom right top
    if {$left <= $x1 && $x2 <= $right && $bottom <= $y1 && $y2 <= $top} {
      return 1
    }
  }
  return 0
}

# CORNER PATCHES
# A corner spacing marker lies between a corner of the changed net and one of the held net.
# The changed net's shape with that corner is extended along the narrower gap to 5 nm past
# the held corner, so that the two face each other as edges at their spacing. The patch goes
# into the router's copy of the wire, which is then copied again.
proc corner_patch {marker} {
  global block scratch_block changed
  lassign $marker type layer corners nets
  lassign $corners x1 y1 x2 y2
  foreach name $nets {
    if {[dict exists $changed $name]} {
      set net $name
    }
  }
  set rects [net_layer_rects [$block findNet $net] $layer]
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  foreach rect $rects {
    lassign $rect left bottom right top
    foreach {x y} [list $x1 $y1 $x1 $y2 $x2 $y1 $x2 $y2] {
      set held_x [expr {$x1 + $x2 - $x}]
      set held_y [expr {$y1 + $y2 - $y}]
      set patch {}
      if {$height <= $width} {
        if {$x == $left || $x == $right} {
          if {$y == $top && $held_y >= $y} {
            set patch [list $left $top $right [expr {$held_y + 5}]]
          } elseif {$y == $bottom && $held_y <= $y} {
            set patch [list $left [expr {$held_y - 5}] $right $bottom]
          }
        }
      } elseif {$y == $bottom || $y == $top} {
        if {$x == $right && $held_x >= $x} {
          set patch [list $right $bottom [expr {$held_x + 5}] $top]
        } elseif {$x == $left && $held_x <= $x} {
          set patch [list [expr {$held_x - 5}] $bottom $left $top]
        }
      }
      if {![llength $patch]} {
        continue
      }
      lassign $patch px1 py1 px2 py2
      set encoder [odb::dbWireEncoder]
      $encoder append [[$scratch_block findNet $net] getWire]
      $encoder newPath [[[$block getDb] getTech] findLayer $layer] ROUTED
      $encoder addPoint $x $y
      $encoder addRect [expr {$px1 - $x}] [expr {$py1 - $y}] [expr {$px2 - $x}] [expr {$py2 - $y}]
      $encoder end
      return [list $net $layer $patch]
    }
  }
  error "metal_route: no shape of $net has a corner of marker $marker"
}

set routed $work/routed.odb
for {set pass 1} {1} {incr pass} {
  write_db $routed
  set start [clock seconds]
  lassign [changed_markers $routed $work/drc_$pass] found held_count
  set markers {}
  set same_net {}
  foreach marker $found {
    if {[inside_own_metal $marker]} {
      lappend same_net $marker
    } else {
      lappend markers $marker
    }
  }
  puts "metal_route: DRC check $pass, [llength $markers] markers on changed nets, [llength $same_net] same-net\
        markers inside the net's own metal, $held_count markers on held nets alone\
        ([expr {[clock seconds] - $start}] s)"
  foreach marker $markers {
    puts "  $marker"
  }
  foreach marker $same_net {
    puts "  same-net, not repaired: $marker"
  }
  if {![llength $markers]} {
    break
  }
  # A marker that no patch repairs, or one left after the last check, releases the held nets
  # it names: they are written to release.txt and the step stops, to be run again from the
  # patched database with them routed too. A corner patch can itself leave a Min Width
  # marker or an end-of-line keep-out with the held net.
  set release {}
  set given_up {}
  foreach marker $markers {
    if {[lindex $marker 0] ne "Corner Spacing" || $pass == 3} {
      foreach name [lindex $marker 3] {
        if {[dict exists $held $name]} {
          dict set release $name 1
        }
        if {[dict exists $gaps $name]} {
          dict set given_up $name 1
        }
      }
    }
  }
  if {[dict size $given_up]} {
    if {[dict size $release]} {
      set file [open $work/release.txt a]
      puts $file [join [dict keys $release] \n]
      close $file
    }
    give_up_gaps [dict keys $given_up]
  }
  if {[dict size $release]} {
    set file [open $work/release.txt a]
    puts $file [join [dict keys $release] \n]
    close $file
    puts "metal_route: released [join [dict keys $release] {, }]: markers that no patch repairs"
    error "metal_route: run again with the released nets"
  }
  if {$pass == 3} {
    error "metal_route: DRC markers on changed nets after $pass checks"
  }
  set patched {}
  foreach marker $markers {
    if {[lindex $marker 0] ne "Corner Spacing"} {
      error "metal_route: no repair for marker $marker, which names no held net"
    }
    set patch [corner_patch $marker]
    puts "  patch $patch"
    dict set patched [lindex $patch 0] 1
  }
  foreach name [dict keys $patched] {
    copy_wire $name
  }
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
  set routed_shapes [wire_shapes [$scratch_block findNet $name]]
  set kept_shapes {}
  if {[dict exists $gaps $name]} {
    set kept_shapes [wire_shapes [$input_block findNet $name]]
  }
  if {[lsort [wire_shapes $net]] ne [lsort [concat $kept_shapes $routed_shapes]]} {
    lappend failures "$name: copied wire differs from the routed one"
  }
  set shapes $routed_shapes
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
