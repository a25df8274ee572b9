source flow/common.tcl

set corner $::env(VIEW_CORNER)
set design_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build/6_final.odb"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set top $::env(TOP)
file mkdir $views

# Each corner has a session of its own. With both loaded, the fast view would get the slow
# corner's clock-to-output and hide hold misses at the top.
read_timing_libraries $corner
read_db $design_db

# PARASITICS
# The platform has one set of extraction rules, so both corners' SPEF are the same.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef

# CONSTRAINTS WITHOUT DRIVERS
# write_timing_model adds the input driver's delay to every arc, the clock port's too, so
# the model is written from a copy of the constraints without set_driving_cell.
set ::clock_tree_built 1
set constraints {}
foreach file $::env(FUNC_SDC) {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set channel [file tempfile copy [file rootname [file tail $file]]_views.sdc]
  puts $channel [regsub -all -line {^\s*set_driving_cell\M.*$} $text ""]
  close $channel
  lappend constraints $copy
}
read_constraints $constraints
file delete {*}$constraints
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

# NETLIST AND ABSTRACT
# Netlist and abstract don't depend on the corner and come from the slow session.
if {$corner eq "SS"} {
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set supply_only 1
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          set supply_only 0
        }
      }
      if {$supply_only} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views/$top.v
  write_verilog -include_pwr_gnd $views/${top}_power.v
  write_abstract_lef -bloat_occupied_layers $views/$top.lef

  # The notch is a system obstruction on every layer of the kit, so the abstract would block
  # M8 and M9 over the whole block and keep the top's straps off its M7 supply pins.
  # Obstructions above the top routing layer are taken out.
  set layers [lmap layer [[[ord::get_db] getTech] getLayers] {$layer getName}]
  set above [lrange $layers [lsearch -exact $layers $::env(MAX_ROUTING_LAYER)]+1 end]
  set channel [open $views/$top.lef]
  set abstract [read $channel]
  close $channel
  foreach layer $above {
    regsub -all "\n    LAYER $layer ;\n(     RECT \[^\n\]*\n)+" $abstract "\n" abstract
  }
  set channel [open $views/$top.lef w]
  puts -nonewline $channel $abstract
  close $channel
}
