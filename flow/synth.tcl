yosys -import

set top $::env(TOP)
set out $::env(BUILD)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
set cell_libs {}
foreach vt $::env(VT_LIST) {
  set tag [string map {VT ""} $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Flops come from the first Vt only, so that every register has the same scan twin.
set first_vt [lindex $::env(VT_LIST) 0]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_${first_vt}_SS_nldm_220123.lib
set first_tag [string map {VT ""} $first_vt]

foreach lib $cell_libs {
  read_liberty -lib -ignore_miss_func $lib
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
  read_liberty -lib $lib_dir/$macro.lib
}

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

# Logic is mapped to the first Vt alone. Placement and timing repair then choose among all
# of them, which keeps SLVT to the cells that need it.
set map_args {}
foreach lib $cell_libs {
  if {[string match "*_${first_vt}_*" $lib]} {
    lappend map_args -liberty $lib
  }
}

# READ
set parameters {}
if {$::env(NUM_CMUL) ne ""} {
  lappend parameters -G NUM_CMUL=$::env(NUM_CMUL)
}
read_slang -D SYNTHESIS --keep-hierarchy --top $top {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Assertions of the RTL are for simulation only.
chformal -remove
delete {t:$print}

# GENERIC SYNTHESIS
# A register whose RTL is marked keep stays apart from its equal copies, which synthesis
# would otherwise merge into one flop.
# The hierarchy is kept through mapping so that every cell can be counted by unit.
yosys proc
setattr -set keep 1 a:keep {%ci1:+[Q]} c:* %i
synth -top $top -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast

# FLOPS
# Registers are named after their outputs so that equivalence can match them.
splitnets
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# LOGIC MAPPING
setundef -zero
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$first_tag"
puts $file "set_load 3.9"
close $file

# Delay-oriented mapping: choice networks and SOP balancing with three rounds of &nf, then
# buffering and gate sizing against the clock period.
set abc_script $out/abc.script
set file [open $abc_script w]
puts $file "&get -n\n&st\n&dch\n&nf"
for {set round 0} {$round < 2} {incr round} {
  puts $file "&st\n&syn2\n&if -g -K 6\n&synch2\n&nf"
}
puts $file "&put\nbuffer -c\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $file
abc {*}$map_args {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD) -script $abc_script
opt_clean -purge

# FLATTEN
# Mapped cells get public names first, so that after flattening each keeps its unit as a prefix.
yosys rename -enumerate -pattern g%_ {*/t:*_ASAP7_75t_*}
flatten
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_$first_tag H -locell TIELOx1_ASAP7_75t_$first_tag L
insbuf -buf BUFx2_ASAP7_75t_$first_tag A Y
yosys rename -enumerate -pattern t%_ {t:*_ASAP7_75t_*}
check -assert -mapped

# REPORTS
tee -q -o $out/1_synth_stat.rpt stat {*}$liberty_args -liberty $lib_dir/fakeram_256x64.lib \
  -liberty $lib_dir/fakeram7_128x64.lib -liberty $lib_dir/fakeram7_256x32.lib

proc cell_names {selection} {
  set names {}
  foreach line [split [tee -q -s result.string select -list $selection] "\n"] {
    set line [string trim $line]
    if {[regexp {^[^/]+/(.+)$} $line -> name]} {
      lappend names $name
    }
  }
  return $names
}

set units {u_window u_buffer u_engine u_ramp u_apb u_desc_queue}
set counts [dict create]
foreach unit [concat $units top] {
  dict set counts $unit 0
}
foreach name [cell_names $top/c:*] {
  set prefix [lindex [split $name .] 0]
  dict incr counts [expr {$prefix in $units ? $prefix : "top"}]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set flops [llength [cell_names $top/t:DFF*]]

set file [open $out/1_synth_units.rpt w]
puts $file [format "%-14s %8s" unit cells]
dict for {unit count} $counts {
  puts $file [format "%-14s %8d" $unit $count]
}
puts $file [format "%-14s %8d" total $total]
puts $file [format "%-14s %8d" flops $flops]
puts $file ""
foreach vt $::env(VT_LIST) {
  set count [llength [cell_names $top/t:*_ASAP7_75t_[string map {VT ""} $vt]]]
  puts $file [format "%-14s %8d %6.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $file
log [exec cat $out/1_synth_units.rpt]

# NETLIST
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
