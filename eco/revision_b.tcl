source flow/common.tcl
source flow/corners.tcl
source flow/eco.tcl
source eco/continue.tcl
source eco/wires.tcl
source eco/trim.tcl
set ::flow_scan_en_free 1
set eco $::env(ECO_BUILD)

read_corner_libraries
read_db $build/6_final.odb
set_flow_options

# START
# Revision A's routed database, timed on its own extracted wires, with the constraints read
# after them as sign-off reads them.
set build_a $build
set build $eco
eco_extract $build_a/6_final.odb $eco/7_start.spef
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
report_stage 7_start

# PATCH
# Spares are connected where they stand: no cell is added, moved, resized or removed, and
# the fill stays. Only nets whose pins changed lose their wires.
eco_record
continue_patch $eco/reports/7_continue.rpt $build_a/scan_chains_cts.txt $eco/scan_chains.txt
lassign [eco_touched] added moved removed nets
if {[llength $added] || [llength $moved] || [llength $removed]} {
  error "revision B: cells added [llength $added], moved or resized [llength $moved], removed [llength $removed]"
}

# A net that only lost pins keeps its wire, trimmed of the branches to them (eco/trim.tcl);
# every other changed net loses its wire and is routed again.
set block [ord::get_db_block]
set route {}
set file [open $eco/7_trimmed.txt w]
foreach name [lsort $nets] {
  set net [$block findNet $name]
  set before [expr {[dict exists $eco_connections $name] ? [dict get $eco_connections $name] : {}}]
  set now [eco_net_pins $net]
  set lost {}
  set gained 0
  foreach pin $now {
    if {$pin ni $before} {
      set gained 1
    }
  }
  foreach pin $before {
    if {$pin ni $now} {
      set slash [string last / $pin]
      if {$slash < 0} {
        set gained 1
        continue
      }
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      lappend lost [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    }
  }
  if {!$gained && [llength $now] >= 2 && [llength $lost]} {
    set result [trim_wire $net $lost]
    if {$result ne "0"} {
      puts $file "$name: [llength $lost] pins lost, [lindex $result 0] shapes, [lindex $result 1] kept"
      continue
    }
    puts "7_patch: $name routed again, not trimmed: $trim_refusal"
  }
  lappend route $name
}
close $file
eco_destroy_wires $route
set file [open $eco/7_nets.txt w]
puts $file [join $route \n]
close $file
puts "7_patch: [llength $route] nets to route again, [expr {[llength $nets] - [llength $route]}] trimmed"
write_db $eco/7_patched.odb
