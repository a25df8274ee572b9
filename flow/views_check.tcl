set platform $::env(PLATFORM_DIR)
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set top $::env(TOP)

read_lef $platform/lef/asap7_tech_1x_201209.lef

# VIEWS
utl::teeStringBegin
read_lef $views/$top.lef
define_corners SS FF
foreach corner {SS FF} {
  read_liberty -corner $corner $views/${top}_$corner.lib
}

# A top with one instance binds the abstract to both timing models.
set channel [file tempfile netlist ${top}_check.v]
puts $channel "module ${top}_check ();\n  $top u_block ();\nendmodule"
close $channel
read_verilog $netlist
link_design ${top}_check
file delete $netlist
set log [utl::teeStringEnd]

set master [[ord::get_db] findMaster $top]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  error "$views/$top.lef has no block $top"
}
foreach corner {SS FF} {
  if {[get_lib_cells -quiet ${top}_$corner/$top] eq ""} {
    error "$views/${top}_$corner.lib has no cell $top"
  }
}
set warnings [regexp -all -inline -line {^\[WARNING .*$} $log]
puts "views load: [llength [$master getMTerms]] pins, [llength $warnings] warnings"
