SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/settings.mk

DESIGN_JSON ?= design.json
BUILD ?= build/flow
THREADS ?= 8
NUM_CMUL ?=
PYTHON ?= python3

TOP := $(shell $(PYTHON) -c "import json; print(json.load(open('$(DESIGN_JSON)'))['top'])")
RTL_FILES := $(shell $(PYTHON) -c "import glob, json; print(' '.join(f for p in json.load(open('$(DESIGN_JSON)'))['files'] for f in sorted(glob.glob(p))))")
CROSSING_SDC ?= constraints/rxfft_crossings.sdc
FUNC_SDC := constraints/rxfft_func.sdc $(CROSSING_SDC)
SHIFT_SDC := constraints/rxfft_shift.sdc $(CROSSING_SDC)

export PLATFORM_DIR SITE CLOCK_PERIOD VT_LIST DONT_USE SLVT_MAX_PERCENT
export CORE_UTILIZATION ASPECT_RATIO NOTCH_WIDTH NOTCH_HEIGHT CORE_MARGIN MACRO_HALO PIN_LAYER_SIDES PIN_LAYER_SOUTH
export GRID_PIN_LAYER PLACE_DENSITY PLACE_TIMING_OVERFLOW SCAN_CHAINS_CORE SCAN_CHAINS_APB SCAN_BAND
export SPARE_DISTANCE SPARE_REGISTERS SPARE_MARGIN
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER
export BUILD THREADS NUM_CMUL TOP RTL_FILES FUNC_SDC SHIFT_SDC

STAMP := flow/stamp.sh
OPENROAD := openroad -exit -no_init -threads $(THREADS)

# Runs one stage into its log and records its time. The log's tail is shown on a failure.
define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@start=$$(date +%s); \
	if ! $(2) > $(BUILD)/logs/$(1).log 2>&1; then tail -n 30 $(BUILD)/logs/$(1).log; exit 1; fi; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/times.log
endef

.PHONY: all synth floorplan pdn global_place place cts reset_bypass port_leaves global_route route gds views views-check image image-final image-clock image-spares ci-flow check-flow check-targets signoff-early clean-flow FORCE
.PHONY: ci model-check units lockstep lockstep-short throughput fourstate fourstate-mutant loop-slack signoff-bench
FORCE:

all: place

# SYNTHESIS
$(BUILD)/1_synth.stamp: $(RTL_FILES) flow/synth.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP) "$(NUM_CMUL)" "$(VT_LIST)" "$(DONT_USE)" $(CLOCK_PERIOD)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	$(call run_stage,1_synth,yosys -c flow/synth.tcl)

synth: $(BUILD)/1_synth.v

# FLOORPLAN
$(BUILD)/2_floorplan.stamp: $(BUILD)/1_synth.v $(FUNC_SDC) flow/floorplan.tcl flow/scan.tcl flow/common.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- "$(VT_LIST)" "$(DONT_USE)" $(CORE_UTILIZATION) $(ASPECT_RATIO) \
	  $(NOTCH_WIDTH) $(NOTCH_HEIGHT) $(CORE_MARGIN) $(MACRO_HALO) $(PIN_LAYER_SIDES) $(PIN_LAYER_SOUTH)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

floorplan: $(BUILD)/2_floorplan.odb

# POWER GRID
$(BUILD)/2_pdn.stamp: $(BUILD)/2_floorplan.odb flow/pdn.tcl flow/common.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(GRID_PIN_LAYER) $(MACRO_HALO)

$(BUILD)/2_pdn.odb: $(BUILD)/2_pdn.stamp
	$(call run_stage,2_pdn,$(OPENROAD) flow/pdn.tcl)

pdn: $(BUILD)/2_pdn.odb

# GLOBAL PLACEMENT AND SCAN CHAINS
$(BUILD)/3_gpl.stamp: $(BUILD)/2_pdn.odb $(FUNC_SDC) flow/global_place.tcl flow/scan.tcl flow/spares.tcl flow/common.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(PLACE_DENSITY) $(PLACE_TIMING_OVERFLOW) $(SCAN_CHAINS_CORE) $(SCAN_CHAINS_APB) $(SCAN_BAND) \
	  $(SPARE_DISTANCE) $(SPARE_REGISTERS) $(SPARE_MARGIN) \
	  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER)

$(BUILD)/3_gpl.odb: $(BUILD)/3_gpl.stamp
	$(call run_stage,3_gpl,$(OPENROAD) flow/global_place.tcl)

global_place: $(BUILD)/3_gpl.odb

# PLACEMENT
$(BUILD)/3_place.stamp: $(BUILD)/3_gpl.odb $(FUNC_SDC) flow/place.tcl flow/spares.tcl flow/common.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(SPARE_DISTANCE)

$(BUILD)/3_place.odb: $(BUILD)/3_place.stamp
	$(call run_stage,3_place,$(OPENROAD) flow/place.tcl)

place: $(BUILD)/3_place.odb

# CLOCK TREE
$(BUILD)/4_cts.stamp: $(BUILD)/3_place.odb $(FUNC_SDC) flow/cts.tcl flow/sram_clock.tcl flow/scan.tcl flow/scan_leaf.tcl flow/port_clock.tcl flow/repair.tcl flow/corners.tcl flow/common.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER)

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.stamp
	$(call run_stage,4_cts,$(OPENROAD) flow/cts.tcl)

cts: $(BUILD)/4_cts.odb

# RESET BYPASS DELAY
$(BUILD)/4_bypass.stamp: $(BUILD)/4_cts.odb $(SHIFT_SDC) flow/reset_bypass.tcl flow/corners.tcl flow/common.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER)

$(BUILD)/4_bypass.odb: $(BUILD)/4_bypass.stamp
	$(call run_stage,4_bypass,$(OPENROAD) flow/reset_bypass.tcl)

reset_bypass: $(BUILD)/4_bypass.odb

# PORT REGISTER LEAVES
$(BUILD)/5_port.stamp: $(BUILD)/4_bypass.odb $(FUNC_SDC) flow/port_leaves.tcl flow/port_clock.tcl flow/sram_clock.tcl flow/corners.tcl flow/common.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER)

$(BUILD)/5_port.odb: $(BUILD)/5_port.stamp
	$(call run_stage,5_port,$(OPENROAD) flow/port_leaves.tcl)

port_leaves: $(BUILD)/5_port.odb

# GLOBAL ROUTE
$(BUILD)/5_grt.stamp: $(BUILD)/5_port.odb $(FUNC_SDC) flow/global_route.tcl flow/port_clock.tcl flow/sram_clock.tcl flow/repair.tcl flow/corners.tcl flow/common.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER)

$(BUILD)/5_grt.odb: $(BUILD)/5_grt.stamp
	$(call run_stage,5_grt,$(OPENROAD) flow/global_route.tcl)

global_route: $(BUILD)/5_grt.odb

# DETAILED ROUTE
$(BUILD)/5_route.stamp: $(BUILD)/5_grt.odb flow/detail_route.tcl flow/common.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER)

$(BUILD)/5_route.odb: $(BUILD)/5_route.stamp
	$(call run_stage,5_route,$(OPENROAD) flow/detail_route.tcl)

# REPAIR ON THE ROUTED WIRES AND FILL
$(BUILD)/6_repair.stamp: $(BUILD)/5_route.odb $(FUNC_SDC) flow/route_repair.tcl flow/eco.tcl flow/extract.tcl flow/repair.tcl flow/corners.tcl flow/common.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER)

$(BUILD)/6_repair.odb: $(BUILD)/6_repair.stamp
	$(call run_stage,6_repair,$(OPENROAD) flow/route_repair.tcl)

# CLOCK BUFFER FLAVOURS ON THE ROUTED WIRES
$(BUILD)/6_final.stamp: $(BUILD)/6_repair.odb $(FUNC_SDC) flow/clock_vt.tcl flow/clock_slew.tcl flow/port_clock.tcl flow/sram_clock.tcl flow/eco.tcl flow/extract.tcl flow/corners.tcl flow/common.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER)

$(BUILD)/6_final.odb: $(BUILD)/6_final.stamp
	$(call run_stage,6_final,$(OPENROAD) flow/clock_vt.tcl)

route: $(BUILD)/6_final.odb

# GDS
$(BUILD)/6_final.def: $(BUILD)/6_final.odb flow/gds_def.tcl
	$(call run_stage,6_def,$(OPENROAD) flow/gds_def.tcl)

$(BUILD)/6_final.gds: $(BUILD)/6_final.def flow/gds.py
	$(call run_stage,6_gds,$(PYTHON) flow/gds.py)

gds: $(BUILD)/6_final.gds

# HAND-OFF VIEWS
# A revision's views are written from its finished database in BUILD into VIEWS_DIR, one session
# for each corner's timing model and for each mode's constraints. The database is read and never
# rebuilt here, since revision B's comes from the ECO: run route and gds, or the ECO, first.
VIEWS_A_BUILD ?= build/flow
VIEWS_B_BUILD ?= build/eco
VIEWS_ROOT ?= build/views
VIEWS_DIR ?= $(VIEWS_ROOT)/$(if $(filter $(VIEWS_B_BUILD),$(BUILD)),B,A)
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_CHECK_SDC ?= constraints/rxfft_func.sdc
VIEWS = $(addprefix $(VIEWS_DIR)/$(TOP),.gds .v _power.v .lef _SS.lib _FF.lib _SS.spef _FF.spef _func.sdc _shift.sdc)
export VIEWS_DIR VIEWS_CHECK_SDC

.PHONY: views-all views-load views-check-mutant

# Logs stay beside the views, since the database's folder may belong to another run.
define run_view
	@mkdir -p $(VIEWS_LOGS)
	@start=$$(date +%s); \
	if ! $(2) > $(VIEWS_LOGS)/$(1).log 2>&1; then tail -n 30 $(VIEWS_LOGS)/$(1).log; exit 1; fi; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_LOGS)/times.log
endef

$(VIEWS_DIR)/database.stamp: FORCE
	@for file in $(BUILD)/6_final.odb $(BUILD)/6_final.gds; do \
	  [ -f $$file ] || { echo "$$file not found: build the revision's database first"; exit 1; }; \
	done
	@$(STAMP) $@ $(BUILD)/6_final.odb $(BUILD)/6_final.gds

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_DIR)/database.stamp
	cp $(BUILD)/6_final.gds $@

$(VIEWS_DIR)/model.stamp: $(VIEWS_DIR)/database.stamp $(FUNC_SDC) flow/views.tcl flow/common.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP) "$(VT_LIST)" $(MAX_ROUTING_LAYER)

# Netlists and abstract come from the slow corner's session.
$(addprefix $(VIEWS_DIR)/$(TOP),_SS.lib _SS.spef .v _power.v .lef) &: $(VIEWS_DIR)/model.stamp
	$(call run_view,views_SS,VIEW_CORNER=SS $(OPENROAD) flow/views.tcl)

$(addprefix $(VIEWS_DIR)/$(TOP),_FF.lib _FF.spef) &: $(VIEWS_DIR)/model.stamp
	$(call run_view,views_FF,VIEW_CORNER=FF $(OPENROAD) flow/views.tcl)

$(VIEWS_DIR)/constraints.stamp: $(VIEWS_DIR)/database.stamp $(FUNC_SDC) $(SHIFT_SDC) flow/views_sdc.tcl flow/common.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(TOP)

$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/constraints.stamp $(VIEWS_DIR)/$(TOP)_SS.spef
	$(call run_view,views_$*,VIEW_MODE=$* $(OPENROAD) flow/views_sdc.tcl)

views: $(VIEWS)

# LOAD CHECK
# Each corner's LEF and Liberty go into a fresh session under a top that holds only the block.
# Any line of the session that speaks of a warning or an error fails the check, whatever its
# form, and so does a session that ends without its count.
views-check: views
	@$(MAKE) --no-print-directory views-load

views-load:
	@mkdir -p $(VIEWS_LOGS)
	@failed=0; \
	for corner in SS FF; do \
	  log=$(VIEWS_LOGS)/views_check_$$corner.log; \
	  if VIEW_CORNER=$$corner $(OPENROAD) flow/views_check.tcl > $$log 2>&1; then status=0; else status=$$?; fi; \
	  awk '/^FAIL/ {detail = 1; print; next} /^  / && detail {print; next} {detail = 0} /^(PASS|NOTE)/' $$log; \
	  warnings=$$(grep -inE 'warn|error' $$log || true); \
	  if [ $$status -eq 0 ] && [ -z "$$warnings" ] && grep -qE '^[0-9]+ passed, 0 failed$$' $$log; then \
	    echo "VIEWS LOAD PASS $$corner"; \
	  else \
	    failed=1; echo "VIEWS LOAD FAIL $$corner, exit $$status, log $$log"; \
	    [ -z "$$warnings" ] || echo "$$warnings" | sed 's/^/  /'; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# Each broken copy must fail the load check with a verdict: the SS Liberty without desc_valid,
# and the LEF with m_axis_tready renamed.
VIEWS_MUTANTS = $(VIEWS_DIR)/mutant

views-check-mutant: views-check-mutant-lib views-check-mutant-lef

views-check-mutant-%: views
	rm -rf $(VIEWS_MUTANTS)/$* && mkdir -p $(VIEWS_MUTANTS)/$*
	cp $(addprefix $(VIEWS_DIR)/$(TOP),.lef _SS.lib _FF.lib) $(VIEWS_MUTANTS)/$*/
	if [ $* = lib ]; then \
	  awk 'index($$0, "pin(\"desc_valid\")") {skip = 1} skip {depth += gsub(/{/, "{") - gsub(/}/, "}"); if (!depth) skip = 0; next} 1' \
	    $(VIEWS_DIR)/$(TOP)_SS.lib > $(VIEWS_MUTANTS)/$*/$(TOP)_SS.lib; \
	else \
	  sed 's/\<m_axis_tready\>/m_axis_ready/' $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_MUTANTS)/$*/$(TOP).lef; \
	fi
	! cmp -s $(VIEWS_DIR)/$(TOP)_SS.lib $(VIEWS_MUTANTS)/$*/$(TOP)_SS.lib || ! cmp -s $(VIEWS_DIR)/$(TOP).lef $(VIEWS_MUTANTS)/$*/$(TOP).lef
	! $(MAKE) --no-print-directory views-load VIEWS_DIR=$(VIEWS_MUTANTS)/$*
	grep -q '^FAIL' $(VIEWS_MUTANTS)/$*/logs/views_check_SS.log

# Both revisions, each from its own database into its own folder.
views-all:
	$(MAKE) --no-print-directory views-check BUILD=$(VIEWS_A_BUILD) VIEWS_DIR=$(VIEWS_ROOT)/A
	$(MAKE) --no-print-directory views-check BUILD=$(VIEWS_B_BUILD) VIEWS_DIR=$(VIEWS_ROOT)/B

# PICTURE
IMAGE ?= doc/placement.png
export IMAGE

image: $(BUILD)/3_place.odb
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp $(OPENROAD) flow/image.tcl > $(BUILD)/logs/image.log 2>&1

LAYOUT_IMAGE ?= doc/layout.png

image-final: $(BUILD)/6_final.odb
	IMAGE=$(LAYOUT_IMAGE) IMAGE_DB=$(BUILD)/6_final.odb QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp \
	  $(OPENROAD) flow/image.tcl > $(BUILD)/logs/image_final.log 2>&1

CLOCK_IMAGE ?= doc/clock_tree.png

image-clock: $(BUILD)/6_final.odb
	IMAGE=$(CLOCK_IMAGE) IMAGE_DB=$(BUILD)/6_final.odb IMAGE_CLOCK=1 QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp \
	  $(OPENROAD) flow/image.tcl > $(BUILD)/logs/image_clock.log 2>&1

SPARE_IMAGE ?= doc/spare_cells.png

# The viewer cannot highlight cells without its window, so KLayout draws this one.
image-spares: $(BUILD)/6_final.def
	$(PYTHON_EXE) scripts/spare_picture.py $(BUILD)/6_final.def $(SPARE_IMAGE) > $(BUILD)/logs/image_spares.log 2>&1

# CHECKS
# Each check prints its verdicts and keeps its full log. The CHECK_ variables can point at
# other inputs without touching the flow's stamps.
CHECK_DB ?= $(BUILD)/3_gpl.odb
CHECK_FLOORPLAN_DB ?= $(BUILD)/2_floorplan.odb
CHECK_SETTINGS ?= flow/settings.mk
CHECK_FUNC_SDC ?= $(FUNC_SDC)
CHECK_SHIFT_SDC ?= $(SHIFT_SDC)
VERDICTS := grep -E '^(PASS|FAIL|NOTE|  |[0-9]+ passed)'

check-flow: $(CHECK_DB)
	@mkdir -p $(BUILD)/logs
	CHECK_DB=$(CHECK_DB) CHECK_MODE=func CHECK_SDC="$(CHECK_FUNC_SDC)" $(OPENROAD) scripts/check_flow.tcl 2>&1 \
	  | tee $(BUILD)/logs/check_flow_func.log | $(VERDICTS)
	CHECK_DB=$(CHECK_DB) CHECK_MODE=shift CHECK_SDC="$(CHECK_SHIFT_SDC)" $(OPENROAD) scripts/check_flow.tcl 2>&1 \
	  | tee $(BUILD)/logs/check_flow_shift.log | $(VERDICTS)

check-targets: $(CHECK_DB) $(CHECK_FLOORPLAN_DB)
	@mkdir -p $(BUILD)/logs
	CHECK_DB=$(CHECK_DB) CHECK_FLOORPLAN_DB=$(CHECK_FLOORPLAN_DB) CHECK_SETTINGS=$(CHECK_SETTINGS) \
	  $(OPENROAD) scripts/check_targets.tcl 2>&1 | tee $(BUILD)/logs/check_targets.log | $(VERDICTS)

signoff-early: $(CHECK_DB)
	signoff run signoff/rxfft.toml --early $(CHECK_DB) --out build/signoff/rxfft.early -j $(THREADS)

ci-flow: $(BUILD)/3_gpl.odb
	$(MAKE) check-flow
	$(MAKE) signoff-early
	$(MAKE) check-targets

clean-flow:
	rm -rf $(BUILD)

# MODEL AND UNIT TESTS
model-check:
	$(PYTHON) model/check_addressing.py
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) model/rxfft_model.py

units:
	$(MAKE) -C tests/unit/apb run BUILD=$(CURDIR)/build/unit/apb
	$(MAKE) -C tests/unit/buffer run ownership BUILD=$(CURDIR)/build/unit/buffer
	$(MAKE) -C tests/unit/window run BUILD=$(CURDIR)/build/unit/window
	BUILD=$(CURDIR)/build/unit/ramp bash tests/unit/ramp/run.sh
	@mkdir -p build/unit
	ENGINE_BUILD=$(CURDIR)/build/unit/engine bash tests/unit/engine/run.sh | tee build/unit/engine.log
	! grep -q ": FAIL" build/unit/engine.log

# RAMP COMPARISON
# The restructured ramp against the first version, cycle by cycle at every port.
LOCKSTEP_SEEDS ?= $(shell seq 1 42)

lockstep:
	BUILD=$(CURDIR)/build/lockstep THREADS=$(THREADS) sh tests/lockstep/lockstep.sh -l all $(LOCKSTEP_SEEDS)

lockstep-short:
	BUILD=$(CURDIR)/build/lockstep THREADS=4 sh tests/lockstep/lockstep.sh -l all 1 2 3 4 5 6

# THROUGHPUT WITH MIXED PREFIXES
# The prefix_mix case goes through the bench's workload procedure once for each NUM_CMUL, and
# its worst interval between the first beats of two symbols is held to the limit. The pipeline
# fills in the first interval, which is left out as the bench leaves it out of its mean. The
# bench sets no parameter, so each build takes a copy of the top file with another default.
THROUGHPUT_BUILD ?= build/throughput
THROUGHPUT_RTL ?= rtl
THROUGHPUT_LIMIT_2 := 4700
THROUGHPUT_LIMIT_3 := 3300

throughput: throughput-2 throughput-3

throughput-%:
	@mkdir -p $(THROUGHPUT_BUILD)/cmul$*
	sed 's/^\( *parameter NUM_CMUL = \)[0-9]*$$/\1$*/' $(THROUGHPUT_RTL)/rxfft.v > $(THROUGHPUT_BUILD)/cmul$*/rxfft.v
	grep -q '^ *parameter NUM_CMUL = $*$$' $(THROUGHPUT_BUILD)/cmul$*/rxfft.v
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) --top-module rxfft_tb \
	  -Mdir $(THROUGHPUT_BUILD)/cmul$*/obj models/*.v $(THROUGHPUT_BUILD)/cmul$*/rxfft.v \
	  $(patsubst rtl/%,$(THROUGHPUT_RTL)/%,$(filter-out rtl/rxfft.v,$(RTL_FILES))) tb/rxfft_tb.sv \
	  > $(THROUGHPUT_BUILD)/cmul$*/build.log 2>&1 || { tail -n 30 $(THROUGHPUT_BUILD)/cmul$*/build.log; exit 1; }
	$(THROUGHPUT_BUILD)/cmul$*/obj/Vrxfft_tb +test=workload +case=prefix_mix > $(THROUGHPUT_BUILD)/cmul$*/run.log 2>&1 || true
	@grep -E '^(symbol|FIGURE symbol|BENCH)' $(THROUGHPUT_BUILD)/cmul$*/run.log
	@[ "$$(grep -v '^- ' $(THROUGHPUT_BUILD)/cmul$*/run.log | tail -n 1)" = "BENCH PASS" ]
	@awk -v count=$* -v limit=$(THROUGHPUT_LIMIT_$*) ' \
	  /^symbol [0-9]+ starts at cycle/ && $$2 >= 2 { intervals++; sum += $$7; if ($$7 > worst) { worst = $$7; symbol = $$2 } } \
	  END { \
	    verdict = intervals >= 6 && worst <= limit ? "PASS" : "FAIL"; \
	    printf "THROUGHPUT %s NUM_CMUL=%s: worst %d cycles (symbol %d to %d), mean %.1f over %d intervals, limit %d\n", \
	      verdict, count, worst, symbol - 1, symbol, intervals ? sum / intervals : 0, intervals, limit; \
	    exit verdict != "PASS" }' $(THROUGHPUT_BUILD)/cmul$*/run.log

# FOUR-STATE RESET
fourstate:
	$(MAKE) -C tests/fourstate run BUILD=$(CURDIR)/build/fourstate

# A gate enable without the core reset must fail the check.
FOURSTATE_MUTANT := build/fourstate/mutant

fourstate-mutant:
	rm -rf $(FOURSTATE_MUTANT) && mkdir -p $(FOURSTATE_MUTANT)
	cp -r rtl models $(FOURSTATE_MUTANT)/
	sed -i 's/= ~core_rst_n | engine_owner\[0\]/= engine_owner[0]/' $(FOURSTATE_MUTANT)/rtl/buffer/fft_buffer.v
	! cmp -s rtl/buffer/fft_buffer.v $(FOURSTATE_MUTANT)/rtl/buffer/fft_buffer.v
	! $(MAKE) -C tests/fourstate run ROOT=$(CURDIR)/$(FOURSTATE_MUTANT) BUILD=$(CURDIR)/$(FOURSTATE_MUTANT)/build
	grep -q "^FOURSTATE FAIL" $(FOURSTATE_MUTANT)/build/fourstate.log

# SCAN SHIFT
# A shift through every chain of a netlist from the flow, in Icarus on the kit's cell
# models. The project's own ICG model is left out, since the kit's ICG has the same name.
NETLIST ?= $(BUILD)/6_final.v
CHAINS ?= $(BUILD)/scan_chains_cts.txt
SCAN_BUILD ?= build/scan
SCAN_MUTATIONS ?= skip swap open clock

.PHONY: scan-shift scan-shift-mutant

# $(1) is the netlist, $(2) the build directory and $(3) the chain list.
define scan_shift_build
	@mkdir -p $(2)
	$(PYTHON) tests/scan/cells.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $(2)/cells.v
	$(PYTHON) tests/scan/chains.py --netlist $(1) --chains $(3) --out $(2)/chains.vh
	iverilog -g2012 -s scan_shift_tb -I $(2) -o $(2)/scan_shift.vvp \
	  tests/scan/scan_shift_tb.v $(1) $(wildcard models/fakeram*.v) $(2)/cells.v
endef

scan-shift:
	$(call scan_shift_build,$(NETLIST),$(SCAN_BUILD),$(CHAINS))
	vvp -n $(SCAN_BUILD)/scan_shift.vvp | tee $(SCAN_BUILD)/scan_shift.log
	grep -q "^SCAN SHIFT PASS" $(SCAN_BUILD)/scan_shift.log

SCAN_ODB ?= $(BUILD)/4_cts.odb

scan-netlist:
	@mkdir -p $(SCAN_BUILD)
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$(SCAN_BUILD)/$(basename $(notdir $(SCAN_ODB))).v $(OPENROAD) tests/scan/write_netlist.tcl

# Each mutant must fail the shift with a verdict, not with a tool error. The clock mutant
# changes the chain list with the netlist.
scan-shift-mutant: $(addprefix scan-shift-mutant-,$(SCAN_MUTATIONS))

scan-shift-mutant-%:
	@mkdir -p $(SCAN_BUILD)/mutant
	$(PYTHON) tests/scan/mutate.py --mutation $* --netlist $(NETLIST) --chains $(CHAINS) \
	  --out $(SCAN_BUILD)/mutant/$*.v --chains-out $(SCAN_BUILD)/mutant/$*_chains.txt
	$(call scan_shift_build,$(SCAN_BUILD)/mutant/$*.v,$(SCAN_BUILD)/mutant/$*,$(SCAN_BUILD)/mutant/$*_chains.txt)
	! vvp -n $(SCAN_BUILD)/mutant/$*/scan_shift.vvp | tee $(SCAN_BUILD)/mutant/$*/scan_shift.log
	grep -q "^SCAN SHIFT FAIL" $(SCAN_BUILD)/mutant/$*/scan_shift.log

# LOOP SLACK
# Both versions of the ramp through the flow's synthesis, timed by the same script.
LOOP_REFERENCE_RTL := $(filter-out rtl/ramp/phase_ramp.v,$(RTL_FILES)) tests/reference/phase_ramp.v

loop-slack:
	$(MAKE) synth BUILD=build/loop/reference RTL_FILES="$(LOOP_REFERENCE_RTL)"
	$(MAKE) synth
	for version in reference flow; do \
	  netlist=$$( [ $$version = flow ] && echo $(BUILD)/1_synth.v || echo build/loop/reference/1_synth.v ); \
	  echo "== $$version: $$netlist"; \
	  NETLIST=$$netlist SDC_FILES="$(FUNC_SDC)" sta -exit scripts/loop_slack.tcl 2>&1 | tee build/loop/$$version.log | grep -E '^(LOOP|READY|worst|  )'; \
	done

# CLOCK TARGETS AND FINAL LOOP SLACK
TARGETS_DB ?= $(BUILD)/6_final.odb
CHECK_SPEF_SS ?=
CHECK_SPEF_FF ?=

.PHONY: clock-targets clock-targets-mutant loop-slack-final scan-netlist check-final signoff

clock-targets: $(TARGETS_DB)
	@mkdir -p $(BUILD)/logs
	CHECK_DB=$(TARGETS_DB) CHECK_SPEF_SS=$(CHECK_SPEF_SS) CHECK_SPEF_FF=$(CHECK_SPEF_FF) \
	  $(OPENROAD) scripts/clock_targets.tcl 2>&1 | tee $(BUILD)/logs/clock_targets.log | $(VERDICTS)

# The clock network's routed wire length and its cells by master, for the records. A database
# without routed wires must fail.
CLOCK_PORTS ?= clk apb_pclk

.PHONY: clock-wire clock-wire-mutant

clock-wire: $(TARGETS_DB)
	@mkdir -p $(BUILD)/logs
	openroad -python -exit scripts/clock_wire.py $(TARGETS_DB) $(CLOCK_PORTS) 2>&1 \
	  | tee $(BUILD)/logs/clock_wire.log | grep -E '^(NOTE|CLOCK|FAIL)'

clock-wire-mutant: $(BUILD)/4_cts.odb
	@mkdir -p $(BUILD)/logs
	! openroad -python -exit scripts/clock_wire.py $(BUILD)/4_cts.odb $(CLOCK_PORTS) > $(BUILD)/logs/clock_wire_mutant.log 2>&1
	grep -q '^FAIL clock wire: .* no routed wire' $(BUILD)/logs/clock_wire_mutant.log

# A copy with some launch registers of one SRAM behind a long buffer chain on their leaf,
# and with a bank's clock pin behind a shorter one, must fail skew, insertion, delayed
# registers, that SRAM's setup and the bank's lead and hold. The first four must name a
# moved register, so that a miss of the input's own tree does not count for them. The copy
# is timed on placement estimates, since its new nets are not in the extracted parasitics.
CLOCK_MUTANT ?= build/clock/mutant

clock-targets-mutant: $(TARGETS_DB)
	rm -rf $(CLOCK_MUTANT) && mkdir -p $(CLOCK_MUTANT)
	MUTANT_DB=$(TARGETS_DB) MUTANT_DIR=$(CLOCK_MUTANT) $(OPENROAD) tests/clock/delay_clocks.tcl \
	  > $(CLOCK_MUTANT)/delay_clocks.log 2>&1
	! CHECK_DB=$(CLOCK_MUTANT)/delayed.odb CHECK_SPEF_SS= CHECK_SPEF_FF= \
	  $(OPENROAD) scripts/clock_targets.tcl > $(CLOCK_MUTANT)/clock_targets.log 2>&1
	$(VERDICTS) $(CLOCK_MUTANT)/clock_targets.log | grep -v '^NOTE'
	for item in "clk skew at SS" "clk skew at FF" "clk insertion at SS" "delayed registers"; do \
	  grep -A1 "^FAIL $$item" $(CLOCK_MUTANT)/clock_targets.log | grep -qF -f $(CLOCK_MUTANT)/registers.txt \
	    || { echo "no FAIL $$item on a moved register"; exit 1; }; \
	done
	setup=$$(sed -n 's/^setup //p' $(CLOCK_MUTANT)/srams.txt); lead=$$(sed -n 's/^lead //p' $(CLOCK_MUTANT)/srams.txt); \
	for item in "$$setup:setup at SS fails" "$$lead:lead at FF .* is below" "$$lead:hold at FF fails"; do \
	  awk -v head="FAIL SRAM $${item%%:*}:" 'index($$0, head) == 1 {inside = 1; next} /^  / && inside {print; next} {inside = 0}' \
	    $(CLOCK_MUTANT)/clock_targets.log | grep -q "^  $${item#*:}" \
	    || { echo "no FAIL SRAM $${item%%:*} with $${item#*:}"; exit 1; }; \
	done

loop-slack-final: $(TARGETS_DB)
	@mkdir -p $(BUILD)/logs
	CHECK_DB=$(TARGETS_DB) CHECK_SPEF_SS=$(CHECK_SPEF_SS) \
	  $(OPENROAD) scripts/loop_slack_final.tcl 2>&1 | tee $(BUILD)/logs/loop_slack_final.log | grep -E '^(LOOP|READY|  )'

# SIGN-OFF
SIGNOFF_THREADS ?= 4

signoff-bench:
	signoff run signoff/rxfft.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(SIGNOFF_THREADS)

# FULL SIGN-OFF
# Revision A is rebuilt to GDS, revision B is made from it by the ECO, the hand-off views of
# both are written and loaded, and sign-off runs on each with the project's own checks beside
# it. The two sign-off runs take half the threads each. Every step runs, and the summary
# counts the failures.
SIGNOFF_OUT ?= build/signoff/rxfft
SIGNOFF_ECO_OUT ?= build/signoff/rxfft_eco
SIGNOFF_LOGS ?= build/signoff-logs
SIGNOFF_JOBS ?= $(shell echo $$(( ($(THREADS) + 1) / 2 )))
SIGNOFF_RUN_ARGS ?=
SIGNOFF_SPEF = CHECK_SPEF_SS=$(VIEWS_ROOT)/A/$(TOP)_SS.spef CHECK_SPEF_FF=$(VIEWS_ROOT)/A/$(TOP)_FF.spef
SIGNOFF_CHECKS ?= scan-shift scan-shift-mutant scan-shift-eco fourstate fourstate-mutant clock-targets \
  clock-targets-mutant loop-slack-final loop-slack-eco check-final macros-frozen macros-frozen-mutant views-check-mutant \
  revb-bench revb-units unit-mutants report-paths spare-check spare-check-mutant spare-list-eco

check-final:
	$(MAKE) --no-print-directory check-targets CHECK_DB=$(BUILD)/6_final.odb

# Worst setup at SS, worst hold at FF and the path from u_ramp.stall into bank A0, for the records.
report-paths:
	@mkdir -p $(BUILD)/reports
	for corner in SS FF; do \
	  CHECK_DB=$(TARGETS_DB) CHECK_SPEF=$(VIEWS_DIR)/$(TOP)_$$corner.spef REPORT_CORNER=$$corner \
	    $(OPENROAD) scripts/report_paths.tcl > $(BUILD)/reports/paths_$$corner.rpt 2>&1 || exit 1; \
	  grep '^PATHS' $(BUILD)/reports/paths_$$corner.rpt; \
	done

.PHONY: scan-shift-eco loop-slack-eco report-paths

scan-shift-eco:
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO_BUILD)/6_final.v CHAINS=$(ECO_BUILD)/scan_chains.txt \
	  SCAN_BUILD=build/scan-eco

loop-slack-eco:
	$(MAKE) --no-print-directory loop-slack-final TARGETS_DB=$(ECO_BUILD)/6_final.odb \
	  CHECK_SPEF_SS=$(VIEWS_ROOT)/B/$(TOP)_SS.spef

# Runs one build step into its log and counts it.
define signoff_step
	if $(MAKE) --no-print-directory $(1) > $(SIGNOFF_LOGS)/$(2).log 2>&1; then \
	  passed=$$((passed + 1)); echo "PASS $(2)"; \
	else \
	  failed=$$((failed + 1)); echo "FAIL $(2)"; tail -n 20 $(SIGNOFF_LOGS)/$(2).log; \
	fi
endef

# Revision A's sign-off runs while the ECO makes revision B.
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=0; passed=0; \
	for step in route gds; do \
	  echo "== $$step"; $(call signoff_step,$$step,$$step); \
	done; \
	echo "== views A"; $(call signoff_step,views-check BUILD=$(VIEWS_A_BUILD) VIEWS_DIR=$(VIEWS_ROOT)/A,views_A); \
	signoff run signoff/rxfft.toml $(SIGNOFF_RUN_ARGS) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/signoff_rxfft.log 2>&1 & \
	run_a=$$!; \
	for step in eco revb-design; do \
	  echo "== $$step"; $(call signoff_step,$$step,$$step); \
	done; \
	echo "== views B"; $(call signoff_step,views-check BUILD=$(VIEWS_B_BUILD) VIEWS_DIR=$(VIEWS_ROOT)/B,views_B); \
	signoff run signoff/rxfft_eco.toml $(SIGNOFF_RUN_ARGS) --out $(SIGNOFF_ECO_OUT) -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/signoff_rxfft_eco.log 2>&1 & \
	run_b=$$!; \
	for run in rxfft:$$run_a rxfft_eco:$$run_b; do \
	  name=$${run%%:*}; \
	  echo "== signoff run $$name"; \
	  if wait $${run#*:}; then \
	    passed=$$((passed + 1)); echo "PASS signoff run $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL signoff run $$name"; \
	  fi; \
	  tail -n 5 $(SIGNOFF_LOGS)/signoff_$$name.log; \
	done; \
	for step in $(SIGNOFF_CHECKS); do \
	  echo "== $$step"; $(call signoff_step,$$step $(SIGNOFF_SPEF),$$step); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# CI
# Sign-off's bench checks run beside the flow. Every part runs, and the summary counts the failures.
ci:
	@mkdir -p build/ci
	@$(MAKE) --no-print-directory signoff-bench > build/ci/signoff-bench.log 2>&1 & bench=$$!; \
	failed=0; passed=0; \
	for step in model-check units lockstep-short throughput ci-flow; do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; tail -n 40 build/ci/$$step.log; \
	  fi; \
	done; \
	echo "== signoff-bench"; \
	if wait $$bench; then passed=$$((passed + 1)); echo "PASS signoff-bench"; \
	else failed=$$((failed + 1)); echo "FAIL signoff-bench"; fi; \
	tail -n 40 build/ci/signoff-bench.log; \
	grep -E '^(PASS|FAIL|NOTE)' build/ci/ci-flow.log || true; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# REVISION B
include flow/spares.mk
include $(wildcard eco/*.mk)
include tests/tests.mk
