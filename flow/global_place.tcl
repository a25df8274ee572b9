source flow/common.tcl
source flow/scan.tcl
source flow/spares.tcl
set ::flow_scan_en_free 1

load_stage $build/2_pdn.odb

# GLOBAL PLACEMENT
# Each timing-driven pass rebuffers every net, which takes minutes here, so the nets are
# reweighted once, at an overflow late enough for the wire estimates to be useful.
global_placement -timing_driven -timing_driven_net_reweight_overflow $::env(PLACE_TIMING_OVERFLOW) \
  -density $::env(PLACE_DENSITY)

# SPARE CELLS
insert_spares $::env(SPARE_DISTANCE) $::env(SPARE_REGISTERS) $::env(SPARE_MARGIN)

# SCAN CHAINS
stitch_scan_chains $::env(SCAN_CHAINS_CORE) $::env(SCAN_CHAINS_APB) $::env(SCAN_BAND) $build/scan_chains.txt

estimate_parasitics -placement
report_stage 3_gpl
write_db $build/3_gpl.odb
