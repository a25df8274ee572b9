set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

proc vt_tags {} {
  set tags {}
  foreach vt $::env(VT_LIST) {
    lappend tags [string map {VT ""} $vt]
  }
  return $tags
}

# LIBRARIES
proc read_physical_libraries {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag [vt_tags] {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
  }
}

proc read_timing_libraries {{corner SS}} {
  global platform
  set lib_dir $platform/lib/NLDM
  foreach vt $::env(VT_LIST) {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] end]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
  }
}

# CONSTRAINTS
# A constraint that names nothing only warns in OpenSTA, so the warnings are caught and
# turned into an error here.
proc read_constraints {files} {
  utl::teeStringBegin
  foreach file $files {
    read_sdc $file
  }
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $log]
  if {[llength $unmatched]} {
    error "constraints match nothing:\n[join $unmatched \n]"
  }
}

# ROOM FOR THE CONTINUE CHANGE
# The continue change of revision B (rxfft floorplan, Spare cells) puts three spare levels
# between the next-state nets of these ramp registers and the spare flop that becomes
# load_phi. Those spares are tied off in revision A, so no stage would time that path. The
# timing stages therefore time the registers' D pins with the release's setup floor and three
# spare levels at the plan's 35 ps each (Distance) on top of the clock's setup uncertainty,
# which keeps that room ahead of the nets the change reads. Sign-off and the project's checks
# read the SDC alone. The floor is also the margin of the setup repairs on the routed wires.
set release_setup_floor 25.0
set continue_registers {reload next_reserved walking}
set continue_room [expr {$release_setup_floor + 3 * 35.0}]

proc setup_uncertainty {files} {
  foreach file $files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regexp -line {^set_clock_uncertainty -setup (\S+) \[all_clocks\]$} $text -> value]} {
      return $value
    }
  }
  error "no setup uncertainty for all clocks in $files"
}

proc read_stage_constraints {} {
  global continue_registers continue_room
  read_constraints $::env(FUNC_SDC)
  set pins {}
  foreach name $continue_registers {
    set cells [get_cells -quiet "u_ramp.${name}\$*"]
    if {[llength $cells] != 1} {
      error "continue room: [llength $cells] registers named u_ramp.$name, one expected"
    }
    lappend pins [get_pins [get_full_name $cells]/CLK]
  }
  set_clock_uncertainty -setup [expr {[setup_uncertainty $::env(FUNC_SDC)] + $continue_room}] $pins
}

proc set_flow_options {} {
  global platform
  source $platform/setRC.tcl
  set patterns {}
  foreach pattern $::env(DONT_USE) {
    lappend patterns */$pattern
  }
  set_dont_use [get_lib_cells $patterns]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc load_stage {odb} {
  read_timing_libraries
  read_db $odb
  read_stage_constraints
  set_flow_options
}

# REPORTS
proc report_stage {stage} {
  global build
  set file $build/reports/$stage.rpt
  file mkdir [file dirname $file]
  utl::redirectFileBegin $file
  puts "stage $stage"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_design_area
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
  utl::redirectFileEnd
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "%s: WNS %.1f ps, TNS %.1f ps" $stage $wns $tns]
}
