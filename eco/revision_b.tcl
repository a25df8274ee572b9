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

# A net that only lost pins keeps its wire, trimmed of the branches to them (eco/trim.tcl).
# A net with wire above M4 that gained pins, or had pins cut off by the trim, keeps its wire
# too and is routed for those pins alone (7_gap.txt). Every other changed net loses its wire
# and is routed again.
proc patch_iterm {block pin} {
  set slash [string last / $pin]
  if {$slash < 0} {
    return ""
  }
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  return [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
}

set block [ord::get_db_block]
set route {}
set gaps {}
set file [open $eco/7_trimmed.txt w]
foreach name [lsort $nets] {
  set net [$block findNet $name]
  set before [expr {[dict exists $eco_connections $name] ? [dict get $eco_connections $name] : {}}]
  set now [eco_net_pins $net]
  set lost {}
  set gained {}
  set ports 0
  foreach pin $now {
    if {$pin ni $before} {
      set iterm [patch_iterm $block $pin]
      if {$iterm eq ""} {
        set ports 1
      } else {
        lappend gained $iterm
      }
    }
  }
  foreach pin $before {
    if {$pin ni $now} {
      set iterm [patch_iterm $block $pin]
      if {$iterm eq ""} {
        set ports 1
      } else {
        lappend lost $iterm
      }
    }
  }
  if {!$ports && [llength $now] >= 2 && [llength $lost] + [llength $gained] && [$net getWire] ne "NULL"} {
    set result [trim_wire $net $lost $gained]
    if {$result ne "0"} {
      lassign $result shapes kept gap
      set change "[llength $lost] pins lost, [llength $gained] gained"
      if {![llength $gap]} {
        puts $file "$name: $change, $shapes shapes, $kept kept"
        continue
      }
      puts $file "$name: $change, $shapes shapes, $kept kept, gap to [join $gap {, }]"
      lappend gaps [list $name {*}$gap]
      lappend route $name
      continue
    }
    puts "7_patch: $name routed again, not trimmed: $trim_refusal"
  }
  lappend route $name
}
close $file
set whole {}
foreach name $route {
  if {[lsearch -index 0 -exact $gaps $name] < 0} {
    lappend whole $name
  }
}
eco_destroy_wires $whole
set file [open $eco/7_nets.txt w]
puts $file [join $route \n]
close $file
set file [open $eco/7_gap.txt w]
foreach gap $gaps {
  puts $file $gap
}
close $file
puts "7_patch: [llength $whole] nets to route again, [llength $gaps] trimmed with a gap to route,\
      [expr {[llength $nets] - [llength $route]}] trimmed"
write_db $eco/7_patched.odb
