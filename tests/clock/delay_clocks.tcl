source flow/common.tcl
source flow/sram_clock.tcl

read_timing_libraries
read_db $::env(MUTANT_DB)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set buffer_cell BUFx4_ASAP7_75t_[lindex [vt_tags] 0]
set out_dir $::env(MUTANT_DIR)

# SRAMS
# The lead fault goes on a buffer bank, since the head RAM is launched by port registers
# alone and has no lead figure. The setup fault goes on the first other macro whose launch
# registers share a buffered leaf with registers that stay.
set srams {}
foreach inst [$block getInsts] {
  if {[is_sram $inst]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort $srams]
set lead_sram ""
foreach name $srams {
  if {[[[$block findInst $name] getMaster] getName] eq "fakeram_256x64"} {
    set lead_sram $name
    break
  }
}
if {$lead_sram eq ""} {
  error "no fakeram_256x64 instance"
}

# LAUNCH REGISTER GROUP
set register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_pins [sta::sta_to_db_pin $pin] 1
}
set setup_sram ""
foreach name $srams {
  if {$name eq $lead_sram} {
    continue
  }
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_full_name $pin] ne "$name/clk"} {
      lappend inputs $pin
    }
  }
  set launch_by_net [dict create]
  foreach start [get_fanin -to $inputs -flat -startpoints_only -trace_arcs enabled] {
    if {[get_property $start is_port] || ![dict exists $register_pins [sta::sta_to_db_pin $start]]} {
      continue
    }
    set net [[sta::sta_to_db_pin $start] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict set launch_by_net $net [get_full_name $start] $start
    }
  }
  set best ""
  dict for {net launch} $launch_by_net {
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[dict exists $register_pins $iterm]} {
        incr sinks
      }
    }
    if {[dict size $launch] < $sinks && ($best eq "" || [dict size $launch] > [dict size [lindex $best 1]])} {
      set best [list [$net getName] $launch]
    }
  }
  if {$best ne ""} {
    set setup_sram $name
    lassign $best group_net group
    break
  }
}
if {$setup_sram eq ""} {
  error "no SRAM has launch registers on a buffered leaf beside other registers"
}

# DELAY CHAINS
# A lightly loaded BUFx4 stage takes about 24 ps at SS, so the group's chain is longer than
# the clock period and every path from the group into the macro fails setup whatever its
# slack. The bank's chain takes about 230 ps off its lead at FF.
set group_stages 48
set lead_stages 16
for {set stage 1} {$stage <= $group_stages} {incr stage} {
  insert_buffer -buffer_cell $buffer_cell -load_pins [dict values $group] \
    -buffer_name clock_mutant_group$stage -net_name clock_mutant_group_net$stage
}
for {set stage 1} {$stage <= $lead_stages} {incr stage} {
  insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $lead_sram/clk] \
    -buffer_name clock_mutant_lead$stage -net_name clock_mutant_lead_net$stage
}
puts "[dict size $group] launch registers of $setup_sram moved from $group_net behind $group_stages buffers"
puts "$lead_sram clock pin behind $lead_stages buffers"

# OUTPUTS
set file [open $out_dir/registers.txt w]
puts $file [join [dict keys $group] \n]
close $file
set file [open $out_dir/srams.txt w]
puts $file "setup $setup_sram"
puts $file "lead $lead_sram"
close $file
write_db $out_dir/delayed.odb
