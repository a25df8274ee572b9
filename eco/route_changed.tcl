source flow/common.tcl

read_db $::env(ECO_ROUTE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# HELD NETS AS SPECIAL NETS
# Every net in the held list becomes a special net whose shapes are its wires, so that the
# router keeps them as they are. Wire type FIXED and dont_touch do not stop it from moving
# them. Its guides go, since the router reads them all and stops at any above the top layer
# (DRT-0155).
set file [open $::env(ECO_ROUTE_HELD)]
while {[gets $file line] >= 0} {
  set shapes [lassign $line name]
  set net [$block findNet $name]
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  $net clearGuides
  if {![llength $shapes]} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - name x y
      set via [$tech findVia $name]
      if {$via eq "NULL"} {
        set via [$block findVia $name]
      }
      odb::dbSBox_create $special_wire $via $x $y NONE
    } else {
      lassign $shape layer x1 y1 x2 y2
      odb::dbSBox_create $special_wire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
  }
}
close $file

# GAPS
# A net with a gap keeps only its cut-off pins here, with a port on the kept segment that
# they join, and the rest of its kept wire stands as obstructions.
set file [open $::env(ECO_ROUTE_GAPS)]
while {[gets $file line] >= 0} {
  lassign $line name gap_pins port obstructions
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $gap_pins} {
      $iterm disconnect
    }
  }
  set bterm [odb::dbBTerm_create $net "[$net getId]_gap_anchor"]
  $bterm setSigType SIGNAL
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  foreach rect $port {
    lassign $rect layer x1 y1 x2 y2
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }
  $bpin setPlacementStatus FIRM
  foreach rect $obstructions {
    lassign $rect layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }
}
close $file

# CHANGED NETS
# What is left of their old wires and guides goes too.
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
}

# The access points stored by the last route stop this one at its end with DRT-0300
# (preferred access point not found) once the held nets are special.
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}

# ROUTE
set bottom $::env(ECO_MIN_ROUTING_LAYER)
set top $::env(ECO_MAX_ROUTING_LAYER)
set scratch $::env(ECO_ROUTE_SCRATCH)
set_routing_layers -signal $bottom-$top -clock $bottom-$top
global_route -congestion_report_file ${scratch}_congestion.rpt

# A route that a held wire blocks does not end clean however long it runs, so it stops at 20
# iterations and the routing step releases the blocking nets.
detailed_route -output_drc ${scratch}_drc.rpt -verbose 1 -droute_end_iter 20
set violations [drt::detailed_route_num_drvs]
puts "route_changed: $violations violations"
if {$violations} {
  error "route_changed: $violations violations, see ${scratch}_drc.rpt"
}
write_db $scratch.odb
