set platform $::env(PLATFORM_DIR)
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set top $::env(TOP)
set corner $::env(VIEW_CORNER)
set passed 0
set failed 0

proc verdict {ok text {details {}}} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $text"
  } else {
    incr failed
    puts "FAIL $text"
    foreach line $details {
      puts "  $line"
    }
  }
}

proc missing {list other} {
  return [lmap name $list {expr {$name in $other ? [continue] : $name}}]
}

# VIEWS
# A fresh session with the block's abstract and one corner's timing model, as a top reads them.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/$top.lef
read_liberty $views/${top}_$corner.lib
read_verilog tests/views/${top}_views_top.v
link_design ${top}_views_top
puts "NOTE $views, corner $corner"

# ABSTRACT
set master [[ord::get_db] findMaster $top]
set lef_pins {}
set supply_layers {}
if {$master ne "NULL"} {
  foreach term [$master getMTerms] {
    lappend lef_pins [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          dict set supply_layers [$term getSigType] [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  set lef_pins [lsort $lef_pins]
  puts [format "NOTE abstract %.3f x %.3f um, %d pins" [ord::dbu_to_microns [$master getWidth]] \
    [ord::dbu_to_microns [$master getHeight]] [llength $lef_pins]]
}
verdict [expr {$master ne "NULL" && [$master getType] eq "BLOCK"}] "$top.lef holds block $top"

set pin_layer $::env(GRID_PIN_LAYER)
set supplies_ok 1
foreach use {POWER GROUND} {
  if {![dict exists $supply_layers $use] || [dict keys [dict get $supply_layers $use]] ne $pin_layer} {
    set supplies_ok 0
  }
}
verdict $supplies_ok "supply pins only on $pin_layer" [list "layers $supply_layers"]

# TIMING MODEL
set lib_cell [get_lib_cells -quiet ${top}_$corner/$top]
set lib_pins {}
foreach port [get_lib_pins -quiet ${top}_$corner/$top/*] {
  if {![$port is_bus]} {
    lappend lib_pins [get_name $port]
  }
}
set lib_pins [lsort $lib_pins]
verdict [expr {$lib_cell ne ""}] "${top}_$corner.lib holds cell $top"

# PINS
# LEF, Liberty and the block's ports in the top must name the same pins. The supplies are the
# only pins that the top leaves open.
set only_lef [missing $lef_pins $lib_pins]
set only_lib [missing $lib_pins $lef_pins]
verdict [expr {![llength $only_lef] && ![llength $only_lib]}] "LEF and Liberty name the same [llength $lef_pins] pins" \
  [list "only in LEF: $only_lef" "only in Liberty: $only_lib"]

set block [ord::get_db_block]
set instance [$block findInst u_$top]
set open_pins {}
foreach iterm [$instance getITerms] {
  if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
    lappend open_pins [[$iterm getMTerm] getName]
  }
}
set unconnected_ports {}
foreach bterm [$block getBTerms] {
  if {[llength [[$bterm getNet] getITerms]] != 1} {
    lappend unconnected_ports [$bterm getName]
  }
}
verdict [expr {![llength $open_pins] && ![llength $unconnected_ports]}] "every signal pin of u_$top reaches a port of the top" \
  [list "open pins: [lsort $open_pins]" "ports that miss the block: [lsort $unconnected_ports]"]

# CONSTRAINTS
# The block's own functional constraints are read at the top, whose ports carry the block's
# names. Lines that name library cells are left out, since the drivers and the SRAMs are
# inside the timing model or absent from this session.
set sdc_text ""
foreach constraints $::env(VIEWS_CHECK_SDC) {
  set channel [open $constraints]
  append sdc_text [read $channel] "\n"
  close $channel
}
set channel [file tempfile sdc ${top}_views_top.sdc]
puts $channel [regsub -all -line {^.*\mget_lib_cells\M.*$|^\s*set_driving_cell\M.*$} $sdc_text ""]
close $channel
read_sdc $sdc
file delete $sdc

# INSERTION DELAY
# The top's tree needs the block's insertion delay, which the model carries as clock tree
# paths on each clock pin.
set channel [open $views/${top}_$corner.lib]
set model [read $channel]
close $channel
foreach clock [all_clocks] {
  set port [get_name [get_property $clock sources]]
  set pin_start [string first "pin(\"$port\")" $model]
  set pin_text [string range $model $pin_start [string first "pin(" $model [expr {$pin_start + 1}]]]
  set tree {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $side]
    if {$pin_start >= 0 && [regexp $pattern $pin_text -> value]} {
      lappend tree $value
    }
  }
  verdict [expr {[llength $tree] == 2}] "$port has its insertion delay in the model"
  if {[llength $tree] == 2} {
    puts [format "NOTE %s insertion at %s: min %.1f, max %.1f ps" $port $corner {*}$tree]
  }
}

# TIMING THROUGH THE BLOCK
# Every input that is not a clock or held by case analysis must meet a check inside the model,
# and every output must be driven by an arc from a clock.
set held {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend held [get_name $source]
  }
}
foreach port [get_ports *] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    lappend held [get_name $port]
  }
}
# Byte address bits 1:0 and descriptor bits 62:60 are read by nothing (interface, APB port
# table and descriptor format), so the model has no arc for them.
set unread {apb_paddr[0] apb_paddr[1] desc_data[60] desc_data[61] desc_data[62]}
set untimed {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name in $held} {
    continue
  }
  set direction [get_property $port direction]
  set ends [expr {$direction eq "input" ? [find_timing_paths -from $port -path_delay max] : [find_timing_paths -to $port -path_delay max]}]
  if {![llength $ends]} {
    lappend untimed $name
  }
}
puts "NOTE held or clocks: [lsort $held]"
set untimed [lsort $untimed]
verdict [expr {$untimed eq [lsort $unread]}] "every other port of the top is timed through u_$top, except the unread ones" \
  [list "untimed: $untimed" "unread by design: $unread"]

# Clocks stay ideal, as at a top before its tree. OpenSTA then takes the block's registers as
# clocked at the ideal edge and removes the insertion delay from the model's arcs.
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
foreach side {max min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  puts [format "NOTE worst %s slack through u_$top at $corner, ideal clocks: %.1f ps" \
    [expr {$side eq "max" ? "setup" : "hold"}] $slack]
}

puts "$passed passed, $failed failed"
