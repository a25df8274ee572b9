source flow/spares.tcl

set passed 0
set failed 0

# Every fault is listed, not only the first 20 as in the other checks, so that each register
# or spare at fault is named.
proc result {name problems} {
  global passed failed
  if {[llength $problems]} {
    incr failed
    puts "FAIL $name"
    foreach problem $problems {
      puts "  $problem"
    }
  } else {
    incr passed
    puts "PASS $name"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

proc note {text} {
  puts "NOTE $text"
}

proc um {value} {
  return [format "%.2f um" $value]
}

# INPUTS
set problems {}
foreach name {SPARE_DB SPARE_CHAINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lappend problems "$name is not set"
  } elseif {![file readable $::env($name)]} {
    lappend problems "$name $::env($name) cannot be read"
  }
}
if {![info exists ::env(SPARE_DISTANCE)] || ![string is double -strict $::env(SPARE_DISTANCE)]} {
  lappend problems "SPARE_DISTANCE is not set to a distance in um"
}
if {[llength $problems]} {
  result "inputs" $problems
  finish
}
set db_file $::env(SPARE_DB)
set chain_file $::env(SPARE_CHAINS)
set distance_limit $::env(SPARE_DISTANCE)
read_db $db_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
note "database $db_file, chains $chain_file"

proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "no net" : [$net getName]}]
}

# SPARE CELLS
set kinds [dict create]
foreach {kind master count} [spare_kinds] {
  dict set kinds $kind [list $master $count]
}
set spares [dict create]
set members [dict create]
set misfits [dict create]
set problems {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_g(\d{3,})_([a-z0-9]+)_(\d+)$} $name -> number kind index]} {
    lappend problems "$name does not read as spare_gNNN_KIND_I"
    continue
  }
  if {![dict exists $kinds $kind]} {
    lappend problems "$name is of no kind in spare_kinds"
    continue
  }
  lassign [dict get $kinds $kind] master count
  set group g$number
  if {![string match ${master}_ASAP7_75t_* [[$inst getMaster] getName]]} {
    lappend problems "$name is [[$inst getMaster] getName], not $master"
    dict set misfits $group 1
  }
  if {$index >= $count} {
    lappend problems "$name is beyond the $count $kind cells of a group"
    dict set misfits $group 1
  }
  dict set spares $name [dict create inst $inst group $group kind $kind]
  dict lappend members $group $name
}
result "spare names and cells" $problems

# GROUPS
set problems {}
set complete {}
set numbers [lmap group [dict keys $members] {scan [string range $group 1 end] %d}]
set highest [expr {[llength $numbers] ? [tcl::mathfunc::max {*}$numbers] : -1}]
for {set number 0} {$number <= $highest} {incr number} {
  set group [format g%03d $number]
  if {![dict exists $members $group]} {
    lappend problems "$group has no cells, while groups run to [format g%03d $highest]"
    continue
  }
  set missing {}
  foreach {kind master count} [spare_kinds] {
    for {set index 0} {$index < $count} {incr index} {
      if {![dict exists $spares spare_${group}_${kind}_$index]} {
        lappend missing ${kind}_$index
      }
    }
  }
  if {[llength $missing]} {
    lappend problems "$group lacks [join $missing {, }]"
  } elseif {[dict exists $misfits $group]} {
    lappend problems "$group holds a cell of the wrong master or count"
  } else {
    lappend complete $group
  }
}
if {$highest < 0} {
  lappend problems "no spare cells"
}
result "groups complete ([llength $complete] of [dict size $members])" $problems

# FREE AND USED
# A spare is used once an input leaves its group's tie net or an output joins a net. A flop
# always has its clock, scan pins and output connected, so only D counts, and the tie-low cell
# is used when its output is on any net but its own tie net.
proc spare_used {name} {
  global spares
  set inst [dict get $spares $name inst]
  set tie_name spare_[dict get $spares $name group]_tielo_0_L
  set kind [dict get $spares $name kind]
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "sdfh"} {
      if {$pin eq "D" && $net ne "NULL" && [$net getName] ne $tie_name} {
        return 1
      }
    } elseif {$kind eq "tielo"} {
      if {$net ne "NULL" && [$net getName] ne $tie_name} {
        return 1
      }
    } elseif {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 1
      }
    } elseif {$net ne "NULL" && [$net getName] ne $tie_name} {
      return 1
    }
  }
  return 0
}

set used {}
set groups_used [dict create]
dict for {name spare} $spares {
  if {[spare_used $name]} {
    lappend used $name
    dict set groups_used [dict get $spare group] 1
  }
}
set available {}
foreach group $complete {
  if {![dict exists $groups_used $group]} {
    lappend available $group
  }
}
note "[llength $used] spares used, in [dict size $groups_used] groups; [llength $available] groups complete and free"

# TIE-OFFS
set problems {}
dict for {name spare} $spares {
  if {$name in $used} {
    continue
  }
  set kind [dict get $spare kind]
  set inst [dict get $spare inst]
  if {$kind eq "sdfh"} {
    if {[[$inst findITerm D] getNet] eq "NULL"} {
      lappend problems "$name input D floats"
    }
    continue
  }
  if {![$inst isDoNotTouch]} {
    lappend problems "$name is not dont_touch"
  }
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $net eq "NULL"} {
      lappend problems "$name input $pin floats"
    } elseif {$kind eq "tielo" && $net eq "NULL"} {
      lappend problems "$name output $pin is open, so its group has no tie net"
    }
  }
}
foreach group [dict keys $members] {
  set tie_name spare_${group}_tielo_0_L
  set net [$block findNet $tie_name]
  if {$net eq "NULL"} {
    if {[dict exists $spares spare_${group}_tielo_0]} {
      lappend problems "$tie_name does not exist"
    }
    continue
  }
  if {![$net isDoNotTouch]} {
    lappend problems "$tie_name is not dont_touch"
  }
  foreach bterm [$net getBTerms] {
    lappend problems "$tie_name reaches port [$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    if {![string match spare_${group}_* $cell]} {
      lappend problems "$tie_name leaves its group at $cell/$pin"
    } elseif {[$iterm isOutputSignal] && $cell ne "spare_${group}_tielo_0"} {
      lappend problems "$tie_name is driven by $cell/$pin as well"
    }
  }
}
result "free spares tied off" $problems

# REGISTERS
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $spares [$inst getName]]} {
    lappend registers [list {*}[location $inst] $inst]
  }
}

# COVER
# The largest Manhattan distance from a point to a group is the largest of its distances to
# the group's extremes in u = x + y and v = x - y, so four numbers stand for each group.
# Places are the cells' lower left corners, as in the placement of the groups.
set group_extremes [dict create]
foreach group $available {
  set us {}
  set vs {}
  foreach name [dict get $members $group] {
    lassign [location [dict get $spares $name inst]] x y
    lappend us [expr {$x + $y}]
    lappend vs [expr {$x - $y}]
  }
  dict set group_extremes $group [list [tcl::mathfunc::min {*}$us] [tcl::mathfunc::max {*}$us] \
    [tcl::mathfunc::min {*}$vs] [tcl::mathfunc::max {*}$vs]]
}
set problems {}
set largest 0.0
set largest_register ""
if {![llength $available]} {
  lappend problems "no group is complete and free, so none of the [llength $registers] registers is covered"
} else {
  foreach register $registers {
    lassign $register x y inst
    set u [expr {$x + $y}]
    set v [expr {$x - $y}]
    set best ""
    dict for {group box} $group_extremes {
      lassign $box u_low u_high v_low v_high
      set distance [expr {max($u - $u_low, $u_high - $u, $v - $v_low, $v_high - $v)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set best_group $group
      }
    }
    if {$best > $largest} {
      set largest $best
      set largest_register [$inst getName]
    }
    if {$best > $distance_limit} {
      lappend problems [format "%s at (%.1f, %.1f) is %s from the nearest complete group of free spares, %s" \
        [$inst getName] $x $y [um $best] $best_group]
    }
  }
}
result "register cover within [um $distance_limit] ([llength $registers] registers)" $problems

# CLOCK AND SCAN TRACING
# Walks back from a net through buffers, and inverters where allowed, to the first other
# driver: a port, a clock gate or a cell pin.
proc trace_back {net {through {^(BUF|HB)}}} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return "no net"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven net [$net getName]"
    }
    set inst [$driver getInst]
    if {![regexp $through [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "a buffer loop"
}

# The clock of a register is named by its first clock gate or its port.
proc clock_root {net} {
  global clock_roots
  if {$net eq "NULL"} {
    return "no net"
  }
  set name [$net getName]
  if {![info exists clock_roots($name)]} {
    set clock_roots($name) [trace_back $net {^(BUF|INV|HB)}]
  }
  return $clock_roots($name)
}

proc buffered {net} {
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    return 0
  }
  return [string match BUF* [[[$driver getInst] getMaster] getName]]
}

set buffered_registers 0
foreach register $registers {
  incr buffered_registers [buffered [[[lindex $register 2] findITerm CLK] getNet]]
}
set tree_built [expr {$buffered_registers > 0}]
if {$tree_built} {
  note "clock tree built: $buffered_registers of [llength $registers] registers are on buffered leaves"
} else {
  note "no clock tree yet: no register is on a buffered leaf, so leaves are not checked"
}

# SPARE FLOPS
set flops [lsort [dict keys [dict filter $spares script {name spare} {expr {[dict get $spare kind] eq "sdfh"}}]]]

proc nearest_register {x y} {
  global registers
  set best ""
  foreach register $registers {
    lassign $register register_x register_y inst
    set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  return $nearest
}

set problems {}
foreach name $flops {
  set root [trace_back [[[dict get $spares $name inst] findITerm SE] getNet]]
  if {$root ne "port scan_en"} {
    lappend problems "$name SE comes from $root"
  }
}
result "spare flop scan enable ([llength $flops] flops)" $problems

set problems {}
if {![llength $registers]} {
  lappend problems "no register to compare the spare flops' clocks with"
} else {
  foreach name $flops {
    set inst [dict get $spares $name inst]
    set net [[$inst findITerm CLK] getNet]
    set root [clock_root $net]
    set register [nearest_register {*}[location $inst]]
    set register_root [clock_root [[$register findITerm CLK] getNet]]
    if {![regexp {^port |/GCLK$} $root]} {
      lappend problems "$name clock [net_name $net] comes from $root, neither a clock gate nor a port"
    } elseif {$root ne $register_root} {
      lappend problems "$name clock comes from $root, its nearest register [$register getName] from $register_root"
    }
    if {$tree_built && ![buffered $net]} {
      lappend problems "$name clock [net_name $net] is not a leaf of the tree"
    }
  }
}
result "spare flop clocks ([llength $flops] flops)" $problems

# CHAINS
# The chain file lists each chain as a line "chain N LENGTH" followed by its flops in shift
# order, one to a line and indented.
set problems {}
set previous [dict create]
set file [open $chain_file]
set line_number 0
set chain ""
set chain_count 0
set listed 0
while {[gets $file line] >= 0} {
  incr line_number
  if {[regexp {^chain (\d+) (\d+)$} $line -> index length]} {
    if {$chain ne "" && $listed != $chain_length} {
      lappend problems "chain $chain is given $chain_length flops and lists $listed"
    }
    if {$index != $chain_count} {
      lappend problems "line $line_number: chain $index follows [expr {$chain_count - 1}]"
    }
    set chain $index
    set chain_length $length
    set listed 0
    set before "port scan_in\[$index\]"
    incr chain_count
  } elseif {$chain ne "" && [regexp {^  (\S+)$} $line -> flop]} {
    if {[dict exists $previous $flop]} {
      lappend problems "line $line_number: $flop is listed twice"
    }
    dict set previous $flop $before
    set before "$flop/QN"
    incr listed
  } else {
    lappend problems "line $line_number cannot be read: $line"
  }
}
close $file
if {$chain ne "" && $listed != $chain_length} {
  lappend problems "chain $chain is given $chain_length flops and lists $listed"
}
if {!$chain_count} {
  lappend problems "$chain_file holds no chain"
}
foreach name $flops {
  if {![dict exists $previous $name]} {
    lappend problems "$name is on no chain of $chain_file"
    continue
  }
  set source [trace_back [[[dict get $spares $name inst] findITerm SI] getNet]]
  if {$source ne [dict get $previous $name]} {
    lappend problems "$name SI comes from $source, while the chain file puts [dict get $previous $name] before it"
  }
}
result "spare flop chains ([llength $flops] flops)" $problems

# FIGURES
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]
      || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $spares [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
note "[dict size $members] groups, [dict size $spares] spare cells, [llength $used] used"
note [format "spare area %.1f um2, %.2f%% of %.1f um2 of standard cells without fill, tap, decap cells and macros" \
  $spare_area [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}] $cell_area]
note "largest register-to-group distance [um $largest] at $largest_register, limit [um $distance_limit]"
set flops_used 0
foreach name $flops {
  incr flops_used [expr {$name in $used}]
}
note "[llength $flops] spare flops, $flops_used used"

# REGIONS
# A group's region is the unit that owns most of the registers within the distance limit of
# the group's centre, the mean of its cells' places.
set regions [dict create]
dict for {group names} $members {
  set sx 0.0
  set sy 0.0
  foreach name $names {
    lassign [location [dict get $spares $name inst]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $names]}]
  set cy [expr {$sy / [llength $names]}]
  set owners [dict create]
  foreach register $registers {
    lassign $register x y inst
    if {abs($x - $cx) + abs($y - $cy) <= $distance_limit} {
      dict incr owners [lindex [split [$inst getName] .] 0]
    }
  }
  set region none
  if {[dict size $owners]} {
    set region [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $owners]] 0]
  }
  dict incr regions $region
}
note "groups by region: [join [lmap {region count} [lsort -stride 2 $regions] {list $region $count}] {, }]"

finish
