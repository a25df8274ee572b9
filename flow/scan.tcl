# SCAN FLOP SWAP
proc scan_master_for {master} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive tag]} {
    return NULL
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$tag]
}

# SDFH has two more pins than DFFHQN, so the master cannot be swapped in place. Each flop
# is rebuilt under its own name, which equivalence checking relies on.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set scan_master [scan_master_for [$inst getMaster]]
    if {$scan_master eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $term] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH"
}

# CLOCK DOMAINS
# Follows a clock net back through buffers, inverters and clock gates to its port. Results
# are kept per net, since thousands of flops share each one.
proc clock_source {net} {
  global clock_sources
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[info exists clock_sources($name)]} {
    return $clock_sources($name)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$source eq "" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set source [clock_source [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set source [clock_source [[$inst findITerm A] getNet]]
    }
  }
  set clock_sources($name) $source
  return $source
}

# CHAIN STITCHING
# Flops are ordered along a serpentine over horizontal bands and cut into chains of equal
# length, so that each chain covers one compact stretch of the die.
proc serpentine_order {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc split_even {items count} {
  set chains {}
  set total [llength $items]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set length [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    lappend chains [lrange $items $start [expr {$start + $length - 1}]]
    incr start $length
  }
  return $chains
}

# A chain must not end on the first stage of a synchronizer, whose output may then only
# feed the second stage.
proc is_sync_first {flop} {
  return [regexp {\.first\$} [$flop getName]]
}

proc move_sync_first_off_end {chain} {
  set last [expr {[llength $chain] - 1}]
  set index $last
  while {$index > 0 && [is_sync_first [lindex $chain $index]]} {
    incr index -1
  }
  if {$index == $last} {
    return $chain
  }
  set keep [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $keep]]
}

proc output_net {flop} {
  set block [ord::get_db_block]
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName].scan_q"]
    $iterm connect $net
  }
  return $net
}

proc connect_chain {index chain buffer_master} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }

  # The port keeps its own net, driven by a buffer beside the last flop, so the functional
  # net of that flop sees one small load.
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_driver_$index"]
  lassign [[lindex $chain end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
}

proc stitch_scan_chains {core_chains apb_chains band_microns chain_file} {
  set block [ord::get_db_block]
  set band [expr {int($band_microns * [$block getDbUnitsPerMicron])}]
  set core_flops {}
  set apb_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    switch [clock_source [[$inst findITerm CLK] getNet]] {
      clk {lappend core_flops $inst}
      apb_pclk {lappend apb_flops $inst}
      default {error "scan: [$inst getName] is clocked from neither clk nor apb_pclk"}
    }
  }

  set chains [concat [split_even [serpentine_order $core_flops $band] $core_chains] \
    [split_even [serpentine_order $apb_flops $band] $apb_chains]]
  set first_vt [lindex [vt_tags] 0]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$first_vt]
  set file [open $chain_file w]
  set index 0
  foreach chain $chains {
    set chain [move_sync_first_off_end $chain]
    connect_chain $index $chain $buffer_master
    puts $file "chain $index [llength $chain]"
    foreach flop $chain {
      puts $file "  [$flop getName]"
    }
    incr index
  }
  close $file
  global_connect
  puts "scan: [llength $core_flops] flops on clk in $core_chains chains, [llength $apb_flops] on apb_pclk in $apb_chains"
}
