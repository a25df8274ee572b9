source flow/common.tcl
source flow/scan.tcl
set ::flow_scan_en_free 1

# NETLIST
read_physical_libraries
read_timing_libraries
read_verilog $build/1_synth.v
link_design $::env(TOP)
read_constraints $::env(FUNC_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# CORE SIZE
# Flops are counted at the size of their scan twins, which replace them below.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan_master [scan_master_for $master]
  if {$scan_master ne "NULL"} {
    set master $scan_master
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set notch_share [expr {$::env(NOTCH_WIDTH) * $::env(NOTCH_HEIGHT)}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {sqrt($core_area / ($::env(ASPECT_RATIO) * (1.0 - $notch_share)))}]
set width [expr {$::env(ASPECT_RATIO) * $height}]

# Heights step by 2.16 um (eight rows, 45 M4 tracks) and widths by 0.432 um (eight sites,
# nine M5 tracks), so that every edge and macro below lands on rows and tracks.
set y_grid 2.16
set x_grid 0.432
set height [snap $height $y_grid]
set width [snap $width $x_grid]
set notch_height [snap [expr {$::env(NOTCH_HEIGHT) * $height}] $y_grid]
set notch_width [snap [expr {$::env(NOTCH_WIDTH) * $width}] $x_grid]

# OUTLINE
set margin $::env(CORE_MARGIN)
set x0 $margin
set y0 $margin
set x1 [expr {$margin + $width}]
set y1 [expr {$margin + $height}]
set notch_x [expr {$x1 - $notch_width}]
set notch_y [expr {$y1 - $notch_height}]
set die_x [expr {$x1 + $margin}]
set die_y [expr {$y1 + $margin}]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_x 0 $die_x [expr {$notch_y + $margin}] [expr {$notch_x + $margin}] [expr {$notch_y + $margin}] \
    [expr {$notch_x + $margin}] $die_y 0 $die_y] \
  -core_area [list $x0 $y0 $x1 $y0 $x1 $notch_y $notch_x $notch_y $notch_x $y1 $x0 $y1]
source $platform/openRoad/make_tracks.tcl

# MACROS
proc macro {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: macro $name not found"
  }
  return $inst
}

proc macro_size {name} {
  set master [[macro $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set placed_macros {}
proc put_macro {name x y orientation} {
  global placed_macros
  set x [snap $x 0.054]
  set y [snap $y 0.048]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  lappend placed_macros [list $name $x $y {*}[macro_size $name]]
  return $x
}

set halo $::env(MACRO_HALO)
lassign [macro_size u_buffer.u_bank_a0.u_macro] bank_width bank_height
lassign [macro_size u_window.u_head_ram.u_macro] head_width head_height
lassign [macro_size u_window.u_rc_table.u_macro] table_width table_height

# Buffer B fills the width under the notch: two face-to-face pairs, pins in the channels,
# backs apart by two halos, and a halo toward the engine.
set channel [snap_down [expr {($notch_width - 3 * $halo - 4 * $bank_width) / 2.0}] 0.054]
if {$channel < 2 * $halo + 4.0} {
  error "floorplan: pin channels of $channel um under the notch are too narrow"
}
set back_gap [expr {2 * $halo}]
set b_y [expr {$notch_y - $bank_height}]
set x [expr {$x1 - $bank_width}]
foreach {bank orientation gap} [list b3 R0 0 b2 MY $channel b1 R0 $back_gap b0 MY $channel] {
  set x [expr {$x - $gap}]
  set bank_x($bank) [put_macro u_buffer.u_bank_$bank.u_macro $x $b_y $orientation]
  set x [expr {$x - $bank_width}]
}

# Buffer A mirrors it along the north edge, flush with the notch.
set a_y [expr {$y1 - $bank_height}]
set x $notch_x
foreach {bank orientation gap} [list a3 R0 0 a2 MY $channel a1 R0 $back_gap a0 MY $channel] {
  set x [expr {$x - $bank_width - $gap}]
  set bank_x($bank) [put_macro u_buffer.u_bank_$bank.u_macro $x $a_y $orientation]
}
set west_x [expr {$bank_x(a0) - $halo}]
if {$west_x - $x0 < $head_width + 2 * $halo + 10.0} {
  error "floorplan: the west column of [expr {$west_x - $x0}] um is too narrow"
}

# The window's tables stand on the west edge mirrored, pins east, centred on the core's
# height so that the samples enter below them and the descriptors above.
set stack [expr {$table_height + 2 * $halo + $head_height}]
set table_y [expr {($y0 + $y1 - $stack) / 2.0}]
set head_y [expr {$table_y + $table_height + 2 * $halo}]
put_macro u_window.u_rc_table.u_macro $x0 $table_y MY
put_macro u_window.u_head_ram.u_macro $x0 $head_y MY
set stack_bottom [expr {[snap $table_y 0.048] - $halo}]
set stack_top [expr {[snap $head_y 0.048] + $head_height + $halo}]

# The sine table sits on the south edge just west of the notch line, pins east to the ramp.
set sine_x [expr {$notch_x - $halo - $table_width}]
set sine_x [put_macro u_ramp.u_sine.u_macro $sine_x $y0 MY]

# The twiddle tables stand on the south edge in the middle of the engine, one channel apart,
# those west of the middle mirrored so that every table's pins face the middle. They are
# found by name, since synthesis drops a table that the engine never reads.
set twiddles {}
foreach inst [$block getInsts] {
  if {[regexp {^u_engine\.u_twiddle(\d+)\.u_macro$} [$inst getName] -> table]} {
    lappend twiddles $table
  }
}
set twiddles [lsort -integer $twiddles]
set group [expr {[llength $twiddles] * $table_width + ([llength $twiddles] - 1) * $channel}]
set x [expr {($west_x + $sine_x - $halo - $group) / 2.0}]
set index 0
foreach table $twiddles {
  set orientation [expr {$index < [llength $twiddles] - 1 ? "MY" : "R0"}]
  set twiddle_x($table) [put_macro u_engine.u_twiddle$table.u_macro $x $y0 $orientation]
  set x [expr {$x + $table_width + $channel}]
  incr index
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# KEEP-OUTS
# Rows are cut a halo wide around every macro, then taps and end caps go in.
set first_vt [lindex [vt_tags] 0]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$first_vt -endcap_master TAPCELL_ASAP7_75t_$first_vt \
  -halo_width_x $halo -halo_width_y $halo

# Soft blockages keep global placement out of the pin channels, which the macro pins need
# for escape routing. Buffers can still be legalized into them.
proc soft_blockage {x_low y_low x_high y_high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]]
  $blockage setSoft
}
foreach {west east} {a0 a1 a2 a3} {
  soft_blockage [expr {$bank_x($west) + $bank_width}] [snap $a_y 0.048] $bank_x($east) $y1
}
foreach {west east} {b0 b1 b2 b3} {
  soft_blockage [expr {$bank_x($west) + $bank_width}] [snap $b_y 0.048] $bank_x($east) $notch_y
}
foreach west [lrange $twiddles 0 end-1] east [lrange $twiddles 1 end] {
  soft_blockage [expr {$twiddle_x($west) + $table_width}] $y0 $twiddle_x($east) [expr {$y0 + $table_height}]
}

# Global placement spreads cells over the core's bounding box, so the notch also gets a
# hard blockage to keep them out of it before legalization.
odb::dbBlockage_create $block [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]

# PINS
# Pins sit on the routing tracks of their layer, spread evenly over their stretch of edge,
# in bit order from south to north or from west to east.
proc track_positions {layer direction} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$direction eq "y"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [list $origin $step]
}

proc place_pin_group {ports edge layer low high} {
  global die_x dbu
  set direction [expr {$edge eq "south" ? "x" : "y"}]
  lassign [track_positions $layer $direction] origin step
  set count [llength $ports]
  set pitch [expr {($high - $low) / $count}]
  if {$pitch * $dbu < 2 * $step} {
    error "floorplan: $count pins do not fit between $low and $high um on the $edge edge"
  }
  set index 0
  foreach port $ports {
    set position [expr {$low + ($index + 0.5) * $pitch}]
    set track [expr {($origin + round(($position * $dbu - $origin) / $step) * $step) / double($dbu)}]
    switch $edge {
      west {place_pin -pin_name $port -layer $layer -location [list 0 $track] -pin_size {0.24 0.024} -force_to_die_boundary}
      east {place_pin -pin_name $port -layer $layer -location [list $die_x $track] -pin_size {0.24 0.024} -force_to_die_boundary}
      south {place_pin -pin_name $port -layer $layer -location [list $track 0] -pin_size {0.024 0.24} -force_to_die_boundary}
    }
    incr index
  }
}

proc bus {name width} {
  set ports {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend ports "$name\[$bit\]"
  }
  return $ports
}

set side_layer $::env(PIN_LAYER_SIDES)
set south_layer $::env(PIN_LAYER_SOUTH)
set samples [concat [bus s_axis_tdata 64] [bus s_axis_tuser 4] s_axis_tvalid s_axis_tready]
set descriptors [concat [bus desc_data 64] desc_valid desc_ready]
set output [concat [bus m_axis_tdata 32] [bus m_axis_tuser 23] m_axis_tlast m_axis_tvalid m_axis_tready]
set registers [concat apb_pclk apb_presetn [bus apb_paddr 12] apb_psel apb_penable apb_pwrite \
  [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr]
set test [concat test_mode scan_en [bus scan_in 16] [bus scan_out 16]]

place_pin_group $samples west $side_layer [expr {$y0 + 1.0}] [expr {$stack_bottom - 1.0}]
place_pin_group $descriptors west $side_layer [expr {$stack_top + 1.0}] [expr {$y1 - 1.0}]
place_pin_group $output east $side_layer [expr {$y0 + 1.0}] [expr {[snap $b_y 0.048] - $halo - 1.0}]
place_pin_group [concat $registers $test] south $south_layer [expr {$x0 + 1.0}] [expr {$west_x - 1.0}]

# The clock and reset enter in the middle of the south edge, in the free stretch between
# the twiddle tables and the sine table.
set middle_low [expr {$twiddle_x([lindex $twiddles end]) + $table_width + $halo}]
set middle_high [expr {$sine_x - $halo}]
place_pin_group {clk rst_n} south $south_layer $middle_low $middle_high

# SCAN
swap_scan_flops

# REPORT
set file [open $build/reports/2_floorplan_outline.rpt w]
puts $file [format "cell area with scan    %10.1f um2" $cell_area]
puts $file [format "macro area             %10.1f um2" $macro_area]
puts $file [format "core bounding box      %10.3f x %.3f um" $width $height]
puts $file [format "notch                  %10.3f x %.3f um" $notch_width $notch_height]
puts $file [format "core area              %10.1f um2" [expr {$width * $height - $notch_width * $notch_height}]]
puts $file [format "utilization            %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / ($width * $height - $notch_width * $notch_height)}]]
puts $file [format "pin channel            %10.3f um" $channel]
puts $file [format "west column            %10.3f um" [expr {$west_x - $x0}]]
foreach macro $placed_macros {
  puts $file [format "%-34s %9.3f %9.3f  %6.2f x %.2f" {*}$macro]
}
close $file
puts [exec cat $build/reports/2_floorplan_outline.rpt]

write_db $build/2_floorplan.odb
