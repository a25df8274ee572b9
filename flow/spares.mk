# SPARE CELLS
# The spare targets read what is there and never start the flow, so a missing database or
# chain file fails the script instead of rebuilding a stage.
SPARE_DB ?= $(BUILD)/6_final.odb
SPARE_CHAINS ?= $(BUILD)/scan_chains_cts.txt
SPARE_LIST ?= $(BUILD)/spare_cells.csv
SPARE_VERDICTS := grep -E '^(PASS|FAIL|NOTE|  |[0-9]+ passed|Error|\[ERROR)'

.PHONY: spare-list spare-list-eco spare-check spare-check-mutant

spare-list:
	@mkdir -p $(dir $(SPARE_LIST))
	SPARE_DB=$(SPARE_DB) SPARE_LIST=$(SPARE_LIST) $(OPENROAD) scripts/spare_list.tcl

# The hand-off list comes from revision B, so that it shows the spares the continue change took.
spare-list-eco:
	$(MAKE) --no-print-directory spare-list SPARE_DB=$(ECO_BUILD)/6_final.odb SPARE_LIST=doc/spare_cells.csv

spare-check:
	@mkdir -p $(BUILD)/logs
	SPARE_DB=$(SPARE_DB) SPARE_CHAINS=$(SPARE_CHAINS) $(OPENROAD) scripts/check_spares.tcl 2>&1 \
	  | tee $(BUILD)/logs/check_spares.log | $(SPARE_VERDICTS)

# Each bad copy must fail spare-check with the named check, and the line must name the
# register or spare flop that the copy broke. The copies are made from SPARE_DB and
# SPARE_CHAINS, which are only read.
SPARE_MUTANT ?= build/spares/mutant
SPARE_MUTATIONS := "group:register cover" "clock:spare flop clocks" "scan_input:spare flop chains" \
  "chain:spare flop chains"

# The mutation script is kept here and written out, so that the fragment carries the whole
# test. Its Tcl is taken by $(value), which leaves its dollar signs alone.
define spare_mutation
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set case $::env(SPARE_MUTATION)
set out $::env(SPARE_MUTANT)/$case

proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

proc clock_root {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc write_names {names} {
  global out
  set file [open $out.names w]
  foreach name $names {
    puts $file "  $name "
  }
  close $file
}

# REGISTERS AND SPARES
set registers {}
set groups [dict create]
set flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_(g\d+)_} $name -> group]} {
    dict lappend groups $group $inst
    if {[string match *_sdfh_* $name]} {
      lappend flops $inst
    }
  } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers [list {*}[location $inst] $inst]
  }
}
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]

proc by_distance {x y} {
  global registers
  set keyed {}
  foreach register $registers {
    lassign $register register_x register_y inst
    lappend keyed [list [expr {abs($x - $register_x) + abs($y - $register_y)}] $inst]
  }
  return [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
}

switch $case {
  group {
    # The first group that alone covers some register goes, with its tie net.
    set limit $::env(SPARE_DISTANCE)
    set boxes [dict create]
    dict for {group cells} $groups {
      set us {}
      set vs {}
      foreach cell $cells {
        lassign [location $cell] x y
        lappend us [expr {$x + $y}]
        lappend vs [expr {$x - $y}]
      }
      dict set boxes $group [list [tcl::mathfunc::min {*}$us] [tcl::mathfunc::max {*}$us] \
        [tcl::mathfunc::min {*}$vs] [tcl::mathfunc::max {*}$vs]]
    }
    set only [dict create]
    foreach register $registers {
      lassign $register x y inst
      set u [expr {$x + $y}]
      set v [expr {$x - $y}]
      set covering {}
      dict for {group box} $boxes {
        lassign $box u_low u_high v_low v_high
        if {max($u - $u_low, $u_high - $u, $v - $v_low, $v_high - $v) <= $limit} {
          lappend covering $group
        }
      }
      if {[llength $covering] == 1} {
        dict lappend only [lindex $covering 0] [$inst getName]
      }
    }
    set group [lindex [lsort [dict keys $only]] 0]
    if {$group eq ""} {
      error "no register is covered by one group alone"
    }
    set tie_net [$block findNet spare_${group}_tielo_0_L]
    $tie_net setDoNotTouch 0
    foreach cell [dict get $groups $group] {
      $cell setDoNotTouch 0
      odb::dbInst_destroy $cell
    }
    odb::dbNet_destroy $tie_net
    write_names [dict get $only $group]
    puts "removed $group, the only group within $limit um of [llength [dict get $only $group]] registers"
    write_db $out.odb
  }
  clock {
    # A gated flop that shares its nearest register's branch moves to the leaf of the nearest
    # register behind another clock gate.
    set moved ""
    foreach flop $flops {
      set root [clock_root [[$flop findITerm CLK] getNet]]
      if {$root eq "" || [string match "port *" $root]} {
        continue
      }
      set nearest [by_distance {*}[location $flop]]
      if {$root ne [clock_root [[[lindex $nearest 0] findITerm CLK] getNet]]} {
        continue
      }
      foreach register $nearest {
        set net [[$register findITerm CLK] getNet]
        set other [clock_root $net]
        if {$other ne $root && ![string match "port *" $other]} {
          set moved $flop
          break
        }
      }
      if {$moved ne ""} {
        break
      }
    }
    if {$moved eq ""} {
      error "no spare flop to move to another clock gate's leaf"
    }
    [$moved findITerm CLK] disconnect
    [$moved findITerm CLK] connect $net
    write_names [list [$moved getName]]
    puts "moved [$moved getName] from a leaf of $root to [$net getName] of $other"
    write_db $out.odb
  }
  scan_input {
    set flop [lindex $flops 0]
    [$flop findITerm SI] disconnect
    write_names [list [$flop getName]]
    puts "disconnected SI of [$flop getName]"
    write_db $out.odb
  }
  chain {
    # The first spare flop leaves a copy of the chain file, and its chain's length follows.
    set file [open $::env(SPARE_CHAINS)]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set names [lmap flop $flops {$flop getName}]
    set removed ""
    set header 0
    set index 0
    foreach line $lines {
      if {[string match "chain *" $line]} {
        set header $index
      } elseif {$removed eq "" && [string trim $line] in $names} {
        set removed [string trim $line]
        lassign [lindex $lines $header] word chain length
        set lines [lreplace $lines $header $header "chain $chain [expr {$length - 1}]"]
        set lines [lreplace $lines $index $index]
        break
      }
      incr index
    }
    if {$removed eq ""} {
      error "no spare flop in $::env(SPARE_CHAINS)"
    }
    set file [open ${out}_chains.txt w]
    puts $file [join $lines \n]
    close $file
    write_names [list $removed]
    puts "removed $removed from chain $chain"
  }
  default {
    error "no mutation $case"
  }
}
endef

$(SPARE_MUTANT):
	mkdir -p $@

$(SPARE_MUTANT)/mutate.tcl: flow/spares.mk | $(SPARE_MUTANT)
	$(file >$@,$(value spare_mutation))

spare-check-mutant: $(SPARE_MUTANT)/mutate.tcl
	rm -f $(SPARE_MUTANT)/*.odb $(SPARE_MUTANT)/*.names $(SPARE_MUTANT)/*.faults $(SPARE_MUTANT)/*.named $(SPARE_MUTANT)/*.log $(SPARE_MUTANT)/*_chains.txt
	@for item in $(SPARE_MUTATIONS); do \
	  case=$${item%%:*}; check=$${item#*:}; \
	  SPARE_DB=$(SPARE_DB) SPARE_CHAINS=$(SPARE_CHAINS) SPARE_MUTANT=$(SPARE_MUTANT) SPARE_MUTATION=$$case \
	    $(OPENROAD) $(SPARE_MUTANT)/mutate.tcl > $(SPARE_MUTANT)/$$case.mutate.log 2>&1 \
	    || { tail -n 5 $(SPARE_MUTANT)/$$case.mutate.log; echo "$$case: no bad copy made"; exit 1; }; \
	  db=$(SPARE_DB); [ -f $(SPARE_MUTANT)/$$case.odb ] && db=$(SPARE_MUTANT)/$$case.odb; \
	  chains=$(SPARE_CHAINS); [ -f $(SPARE_MUTANT)/$${case}_chains.txt ] && chains=$(SPARE_MUTANT)/$${case}_chains.txt; \
	  if SPARE_DB=$$db SPARE_CHAINS=$$chains $(OPENROAD) scripts/check_spares.tcl > $(SPARE_MUTANT)/$$case.log 2>&1; then \
	    echo "$$case: spare-check passes a bad copy"; exit 1; \
	  fi; \
	  awk -v head="FAIL $$check" 'index($$0, head) == 1 {inside = 1; next} /^  / && inside {print; next} {inside = 0}' \
	    $(SPARE_MUTANT)/$$case.log > $(SPARE_MUTANT)/$$case.faults; \
	  grep -F -f $(SPARE_MUTANT)/$$case.names $(SPARE_MUTANT)/$$case.faults > $(SPARE_MUTANT)/$$case.named \
	    || { echo "$$case: no FAIL $$check naming$$(head -n 1 $(SPARE_MUTANT)/$$case.names)"; exit 1; }; \
	  echo "$$case: spare-check fails, $$(wc -l < $(SPARE_MUTANT)/$$case.named) of its lines under FAIL $$check name what the copy broke:"; \
	  head -n 2 $(SPARE_MUTANT)/$$case.named; \
	done
