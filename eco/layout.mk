# REVISION B LAYOUT
# Revision B is an ECO on revision A's routed database in BUILD, written to ECO_BUILD with the
# same file names. Its synthesized netlist, from the patched sources, is what sign-off proves
# the patched layout equivalent to.
ECO_BUILD ?= build/eco
ECO_RTL = $(addprefix $(REVB_SRC)/,$(RTL_FILES))

.PHONY: eco eco-synth eco-gds

# Sign-off's design file for revision B: the patched copy's RTL, bench and runs, with
# +revision=B, which picks each case's revision B results. Sign-off runs the bench from the
# root, so CASES_FOLDER points it at the copy's cases, where the continue case is.
REVB_DESIGN = $(REVB_DIR)/design.json

.PHONY: revb-design

revb-design: revb-sources
	$(PYTHON) -c "import json; \
	src = '$(REVB_SRC)'; design = json.load(open(src + '/design.json')); bench = design['bench']; \
	design['files'] = [src + '/' + name for name in design['files']]; \
	bench['files'] = [src + '/' + name for name in bench['files']]; \
	bench['data'] = [src + '/' + name for name in bench['data']]; \
	bench['defines'] = {'CASES_FOLDER': '\"' + src + '/tests/cases/\"'}; \
	bench['plusargs'] = [run + ' +revision=B' for run in bench['plusargs']]; \
	json.dump(design, open('$(REVB_DESIGN)', 'w'), indent=2)"

ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))

eco-synth: revb-sources
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD)/synth RTL_FILES="$(ECO_RTL)"

$(ECO_BUILD)/7_eco.stamp: $(BUILD)/6_final.odb $(FUNC_SDC) eco/continue.patch eco/continue.tcl eco/revision_b.tcl \
    eco/trim.tcl eco/wires.tcl eco/metal_route.tcl eco/route_changed.tcl eco/revision_b_report.tcl flow/eco.tcl flow/extract.tcl flow/corners.tcl flow/common.tcl FORCE
	@mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(SPARE_DISTANCE)

# Three sessions: the patch on the spares, the routing of the changed nets on M2 to M4 with
# every other net held, and the timing of the result on its extracted wires. The routing
# session runs up to three times while it releases held nets that its checks find in the way.
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/7_eco.stamp
	@start=$$(date +%s); \
	if ! ECO_BUILD=$(ECO_BUILD) $(OPENROAD) eco/revision_b.tcl > $(ECO_BUILD)/logs/7_patch.log 2>&1; then \
	  tail -n 30 $(ECO_BUILD)/logs/7_patch.log; exit 1; fi; \
	rm -f $(ECO_BUILD)/route/release.txt $(ECO_BUILD)/route/whole.txt; routed=0; \
	for round in 1 2 3; do \
	  if ECO_ROUTE_DB=$(ECO_BUILD)/7_patched.odb ECO_ROUTE_NETS=$(ECO_BUILD)/7_nets.txt \
	    ECO_ROUTE_GAPS=$(ECO_BUILD)/7_gap.txt ECO_ROUTE_OUT=$@ \
	    ECO_ROUTE_WORK=$(ECO_BUILD)/route $(OPENROAD) eco/metal_route.tcl > $(ECO_BUILD)/logs/7_route.log 2>&1; then \
	    routed=1; break; fi; \
	  cp $(ECO_BUILD)/logs/7_route.log $(ECO_BUILD)/logs/7_route_$$round.log; \
	  grep -q '^metal_route: released' $(ECO_BUILD)/logs/7_route.log || break; \
	done; \
	if [ $$routed -ne 1 ]; then tail -n 30 $(ECO_BUILD)/logs/7_route.log; rm -f $@; exit 1; fi; \
	if ! ECO_BUILD=$(ECO_BUILD) $(OPENROAD) eco/revision_b_report.tcl > $(ECO_BUILD)/logs/7_eco.log 2>&1; then \
	  tail -n 30 $(ECO_BUILD)/logs/7_eco.log; rm -f $@; exit 1; fi; \
	echo "7_eco: $$(( $$(date +%s) - start )) s" | tee -a $(ECO_BUILD)/logs/times.log

$(ECO_BUILD)/6_final.def: $(ECO_BUILD)/6_final.odb flow/gds_def.tcl
	BUILD=$(ECO_BUILD) $(OPENROAD) flow/gds_def.tcl > $(ECO_BUILD)/logs/7_def.log 2>&1

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def flow/gds.py
	BUILD=$(ECO_BUILD) $(PYTHON) flow/gds.py > $(ECO_BUILD)/logs/7_gds.log 2>&1

eco-gds: $(ECO_BUILD)/6_final.gds

eco: eco-synth $(ECO_BUILD)/6_final.gds

endif

# MACRO PLACEMENT
# The ECO's own check that the 14 SRAMs stayed where revision A placed them. A copy with one
# macro moved by 1 um must fail it.
.PHONY: macros-frozen macros-frozen-mutant

macros-frozen:
	@mkdir -p $(ECO_BUILD)/logs
	CHECK_START_DB=$(BUILD)/6_final.odb CHECK_DB=$(ECO_BUILD)/6_final.odb \
	  $(OPENROAD) scripts/check_macros_frozen.tcl 2>&1 | tee $(ECO_BUILD)/logs/macros_frozen.log | $(VERDICTS)

macros-frozen-mutant:
	@mkdir -p $(ECO_BUILD)/mutant
	MOVE_DB=$(ECO_BUILD)/6_final.odb MOVE_OUT=$(ECO_BUILD)/mutant/moved.odb $(OPENROAD) tests/eco/move_macro.tcl \
	  > $(ECO_BUILD)/mutant/move.log 2>&1
	! CHECK_START_DB=$(BUILD)/6_final.odb CHECK_DB=$(ECO_BUILD)/mutant/moved.odb \
	  $(OPENROAD) scripts/check_macros_frozen.tcl > $(ECO_BUILD)/mutant/macros_frozen.log 2>&1
	grep -q "^FAIL macros frozen" $(ECO_BUILD)/mutant/macros_frozen.log
