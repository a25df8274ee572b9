set build $::env(BUILD)
set design_db [expr {[info exists ::env(GDS_DB)] ? $::env(GDS_DB) : "$build/6_final.odb"}]
set design_def [expr {[info exists ::env(GDS_DEF)] ? $::env(GDS_DEF) : "$build/6_final.def"}]

read_db $design_db
file mkdir [file dirname $design_def]
write_def $design_def
