source flow/common.tcl

read_db $build/5_grt.odb

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1
write_db $build/5_route.odb
