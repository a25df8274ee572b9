source flow/common.tcl

read_db $::env(ECO_ROUTE_DB)
set block [ord::get_db_block]
set changed {}
set file [open $::env(ECO_ROUTE_NETS)]
foreach name [split [read $file] \n] {
  set name [string trim $name]
  if {$name ne ""} {
    dict set changed $name 1
  }
}
close $file

# HELD NETS AS SPECIAL NETS
# Every other signal net becomes a special net whose shapes are its wires, so that the router
# keeps them as they are. Wire type FIXED and dont_touch do not stop it from moving them.
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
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
          odb::dbSBox_create $special_wire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $special_wire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  # Old guides above the top layer stop the router (DRT-0155).
  $net clearGuides
}

# The access points stored by the last route stop this one at its end with DRT-0300
# (preferred access point not found) once the held nets are special.
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}

# GUARDS
# Boxes added to fixed nets where an earlier round broke a rule that the router does not check
# against fixed shapes, so that the changed net keeps its distance there.
set file [open $::env(ECO_ROUTE_GUARDS)]
foreach guard [split [string trim [read $file]] \n] {
  if {$guard eq ""} {
    continue
  }
  lassign $guard name layer x1 y1 x2 y2
  set net [$block findNet $name]
  set special_wire [lindex [$net getSWires] 0]
  if {$special_wire eq ""} {
    set special_wire [odb::dbSWire_create $net ROUTED]
  }
  odb::dbSBox_create $special_wire [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 NONE
}
close $file

# ROUTE
set bottom $::env(ECO_MIN_ROUTING_LAYER)
set top $::env(ECO_MAX_ROUTING_LAYER)
set_routing_layers -signal $bottom-$top -clock $bottom-$top
global_route -congestion_report_file $::env(ECO_ROUTE_ROUND)_congestion.rpt

detailed_route -output_drc $::env(ECO_ROUTE_ROUND)_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "metal_route: $violations violations"
if {$violations} {
  error "metal_route: $violations violations, see $::env(ECO_ROUTE_ROUND)_drc.rpt"
}
write_db $::env(ECO_ROUTE_ROUND).odb
