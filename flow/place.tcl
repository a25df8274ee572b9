source flow/common.tcl
source flow/spares.tcl
set ::flow_scan_en_free 1

load_stage $build/3_gpl.odb
estimate_parasitics -placement

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, so the test controls get theirs here.
buffer_ports -inputs -outputs
set first_vt [lindex [vt_tags] 0]
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_$first_vt -net [get_nets $port] \
    -buffer_name ${port}_input_buffer
}

# DESIGN REPAIR
repair_design
detailed_placement
estimate_parasitics -placement
report_stage 3_resized

# TIMING REPAIR
repair_timing -setup -repair_tns 100
detailed_placement

# SPARE COVER
if {[cover_spares $::env(SPARE_DISTANCE)]} {
  detailed_placement
}
check_placement
estimate_parasitics -placement
report_stage 3_place
write_db $build/3_place.odb
