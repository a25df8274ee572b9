# CHAINS BY CLOCK LEAF
# Once the tree is built, a shift from one leaf to another sees the skew between them.
# In the first tree of this structure 1,081 of the 5,459 such shifts took hold cells at
# FF, and no shift inside a leaf did. The chains are therefore stitched again leaf by
# leaf: leaves follow the serpentine by their centre, and inside a leaf each flop is
# followed by the nearest one left.
proc scan_flops_by_clock {} {
  set flops [dict create clk {} apb_pclk {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $source]} {
      error "scan: [$inst getName] is clocked from neither clk nor apb_pclk"
    }
    dict lappend flops $source $inst
  }
  return $flops
}

# The chain's output buffer from the first stitching stays, and takes its input from the
# new last flop.
proc restitch_chains {chains chain_file} {
  set block [ord::get_db_block]
  set file [open $chain_file w]
  set index 0
  foreach chain $chains {
    set chain [move_sync_first_off_end $chain]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop]
    }
    set buffer [$block findInst scan_out_driver_$index]
    if {$buffer eq "NULL"} {
      error "scan: no output buffer for chain $index"
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous
    lassign [[lindex $chain end] getLocation] x y
    $buffer setLocation $x $y
    puts $file "chain $index [llength $chain]"
    foreach flop $chain {
      puts $file "  [$flop getName]"
    }
    incr index
  }
  close $file
}

proc leaf_order {flops band} {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set centres {}
  dict for {leaf members} $leaves {
    set x 0.0
    set y 0.0
    foreach flop $members {
      lassign [$flop getLocation] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
    }
    set count [llength $members]
    set row [expr {int($y / $count / $band)}]
    set along [expr {$row % 2 ? -$x / $count : $x / $count}]
    lappend centres [list $row $along $leaf]
  }
  set ordered {}
  set position {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $centres]] {
    set left [dict get $leaves [lindex $item 2]]
    if {![llength $position]} {
      set position [[lindex $left 0] getLocation]
    }
    while {[llength $left]} {
      lassign $position from_x from_y
      set best 0
      set best_distance ""
      set index 0
      foreach flop $left {
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $left $best]
      lappend ordered $flop
      set position [$flop getLocation]
      set left [lreplace $left $best $best]
    }
  }
  return $ordered
}

# Repair before the tree may have buffered the scan paths. Buffers left without a load
# once the chains have moved are removed, but not the spares, which are dont_touch.
proc remove_unloaded_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [llength [$net getBTerms]])} {
        continue
      }
      set loads 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
      }
      if {!$loads} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set found 1
      }
    }
  }
  return $removed
}

proc restitch_by_leaf {core_chains apb_chains band_microns chain_file} {
  set block [ord::get_db_block]
  set band [expr {int($band_microns * [$block getDbUnitsPerMicron])}]
  set flops [scan_flops_by_clock]
  set all_flops [concat [dict get $flops clk] [dict get $flops apb_pclk]]
  foreach flop $all_flops {
    [$flop findITerm SI] disconnect
  }
  restitch_chains [concat [split_even [leaf_order [dict get $flops clk] $band] $core_chains] \
    [split_even [leaf_order [dict get $flops apb_pclk] $band] $apb_chains]] $chain_file
  set removed [remove_unloaded_buffers]
  set inside 0
  set across 0
  foreach flop $all_flops {
    set driver [[[$flop findITerm SI] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] eq "NULL"} {
      continue
    }
    if {[[[$driver getInst] findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]} {
      incr inside
    } else {
      incr across
    }
  }
  puts "scan: chains stitched by clock leaf, $inside shifts inside a leaf, $across across, $removed unloaded buffers removed"
}
