source flow/common.tcl
source flow/corners.tcl
source flow/eco.tcl
source eco/wires.tcl
set ::flow_scan_en_free 1
set eco $::env(ECO_BUILD)

read_corner_libraries
read_db $eco/6_final.odb
set_flow_options
set build $eco
eco_extract $eco/6_final.odb $eco/6_final.spef
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
report_stage 7_eco
write_verilog $eco/6_final.v

# LAYERS OF THE NETS ROUTED AGAIN
# A via counts on its upper layer.
proc net_layers {net} {
  set layers {}
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] eq "via"} {
      dict set layers [[[find_via [$net getBlock] [lindex $shape 1]] getTopLayer] getName] 1
    } else {
      dict set layers [lindex $shape 0] 1
    }
  }
  return [lsort [dict keys $layers]]
}

# The routing step may add held nets that blocked a changed one; it lists all it routed.
set file [open $eco/route/routed_nets.txt]
set nets [split [string trim [read $file]] \n]
close $file
utl::redirectFileBegin $eco/reports/7_eco_summary.rpt
set block [ord::get_db_block]
set file [open $eco/7_trimmed.txt]
set trimmed [split [string trim [read $file]] \n]
close $file
puts "7_eco: [llength $nets] nets routed again, [llength $trimmed] trimmed, no cell added, moved or removed"
foreach name $nets {
  puts "  $name: [net_layers [$block findNet $name]]"
}
puts "trimmed nets, with the layers of what is left"
foreach line $trimmed {
  set name [lindex [split $line :] 0]
  puts "  $line; [net_layers [$block findNet $name]]"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
utl::redirectFileEnd
