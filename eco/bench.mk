# REVISION B BENCH
# The top-level bench from the patched copy, built on revision B and run from the copy's
# root, so that it reads the copy's cases. Revision A's runs come first, then the continue
# runs of the copy's design.json, then the runs that only this target has. Revision B's
# sign-off leaves out three of revision A's runs to stay within twelve, and they run here.
REVB_BENCH_DIR = $(REVB_DIR)/bench
REVB_BENCH_RUNS := +test=continue_stalls +seed=2|+test=continue_stalls +seed=3|\
  +test=stalls +case=continue_limits +seed=3

# Each revision's vectors must fail on the other revision's RTL, at a beat of a continued segment.
REVB_BENCH_CROSS := +test=split_eco|+test=continue_limits
REVB_BENCH_TIMEOUT ?= 300
BENCH_PERIOD_NS = $(shell $(PYTHON) -c "import json; print(json.load(open('$(DESIGN_JSON)'))['clocks'][0]['period_ns'])")

.PHONY: revb-bench revb-bench-reva revb-bench-timing

# $(1) is the folder of the build, $(2) the RTL files, relative to $(REVB_SRC)
define revb_bench_build
	@mkdir -p $(1)
	cd $(REVB_SRC) && verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(REVB_THREADS) \
	  --top-module rxfft_tb -Mdir $(CURDIR)/$(1)/obj models/*.v $(2) tb/rxfft_tb.sv > $(CURDIR)/$(1)/build.log 2>&1 \
	  || { tail -n 30 $(CURDIR)/$(1)/build.log; exit 1; }
endef

# $(1) is the folder of the build, $(2) the revision of its RTL and $(3) the other one.
# A run passes when its last line is BENCH PASS and nothing failed on the way. A cross run
# passes when the bench reports BENCH FAIL on an output beat.
define revb_bench_runs
	@{ $(PYTHON) -c "import json; print('\n'.join(run for design in ('$(DESIGN_JSON)', '$(REVB_SRC)/design.json') \
	    for run in json.load(open(design))['bench']['plusargs']))"; \
	  echo "$(REVB_BENCH_RUNS)" | tr '|' '\n' | sed 's/^ *//'; } | awk '!seen[$$0]++' > $(1)/runs.txt
	@mkdir -p $(1)/logs; passed=0; failed=0; \
	while IFS= read -r run; do \
	  name=$$(echo "$$run" | sed 's/+//g; s/  */,/g'); log=$(CURDIR)/$(1)/logs/$$name.log; \
	  code=0; ( cd $(REVB_SRC) && timeout $(REVB_BENCH_TIMEOUT) $(CURDIR)/$(1)/obj/Vrxfft_tb $$run +revision=$(2) \
	    +period_ns=$(BENCH_PERIOD_NS) ) > $$log 2>&1 < /dev/null || code=$$?; \
	  if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name (exit $$code)"; grep -E 'BENCH FAIL|%Error|Assertion' $$log | head -n 3 || true; \
	  fi; \
	done < $(1)/runs.txt; \
	for run in $$(echo "$(REVB_BENCH_CROSS)" | tr '|' ' '); do \
	  name=cross,$$(echo "$$run" | sed 's/+//g'),revision=$(3); log=$(CURDIR)/$(1)/logs/$$name.log; \
	  ( cd $(REVB_SRC) && timeout $(REVB_BENCH_TIMEOUT) $(CURDIR)/$(1)/obj/Vrxfft_tb $$run +revision=$(3) \
	    +period_ns=$(BENCH_PERIOD_NS) ) > $$log 2>&1 < /dev/null || true; \
	  if grep -q 'BENCH FAIL output beat' $$log && ! grep -q 'BENCH PASS' $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$name, the other revision's vectors fail: $$(grep -o 'output beat [0-9]*' $$log | head -n 1)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name: revision $(3) vectors did not fail on revision $(2)"; \
	  fi; \
	done; \
	echo "revision $(2) bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# Revision B's RTL with revision B's vectors, then the cases' revision A vectors, which must fail.
revb-bench: revb-sources
	cd $(REVB_SRC) && $(PYTHON) tests/continue/make_cases.py --check
	$(call revb_bench_build,$(REVB_BENCH_DIR)/revb,$(RTL_FILES))
	$(call revb_bench_runs,$(REVB_BENCH_DIR)/revb,B,A)

# The same bench and runs on revision A's RTL with revision A's vectors.
revb-bench-reva: revb-sources
	$(call revb_bench_build,$(REVB_BENCH_DIR)/reva,$(addprefix $(CURDIR)/,$(RTL_FILES)))
	$(call revb_bench_runs,$(REVB_BENCH_DIR)/reva,A,B)

# Both revisions' runs must show the same port timing, run by run.
revb-bench-timing: revb-bench revb-bench-reva
	@same=0; differ=0; \
	while IFS= read -r run; do \
	  name=$$(echo "$$run" | sed 's/+//g; s/  */,/g'); \
	  timing_a=$$(grep '^PORT TIMING' $(REVB_BENCH_DIR)/reva/logs/$$name.log || true); \
	  timing_b=$$(grep '^PORT TIMING' $(REVB_BENCH_DIR)/revb/logs/$$name.log || true); \
	  if [ -n "$$timing_a" ] && [ "$$timing_a" = "$$timing_b" ]; then \
	    same=$$((same + 1)); echo "PASS $$name: $${timing_b#PORT TIMING }"; \
	  else \
	    differ=$$((differ + 1)); echo "FAIL $$name: revision A '$$timing_a', revision B '$$timing_b'"; \
	  fi; \
	done < $(REVB_BENCH_DIR)/revb/runs.txt; \
	echo "port timing: $$same passed, $$differ failed"; \
	[ $$differ -eq 0 ]

# BENCH MUTANTS
# Each mutant changes revision B's ramp in a copy of its RTL, and the named run must fail
# on it with a verdict. The last one moves only the cycle timing at the output, which the
# vectors cannot see, so its port timing must differ from the unchanged RTL's.
REVB_MUTANT_DIR = $(REVB_BENCH_DIR)/mutants
REVB_RAMP := rtl/ramp/phase_ramp.v
REVB_MUTANTS := walking_kept_in_reset first_segment_continues load_phi_ungated stall_on_bubbles

mutant_walking_kept_in_reset := '/^      walking <= 1.b0;$$/d'
run_walking_kept_in_reset := +test=continue_resets
mutant_first_segment_continues := 's/!(next_reserved_d & walking_d)/!next_reserved_d/'
run_first_segment_continues := +test=continue_limits
mutant_load_phi_ungated := '/^      load_phi <= /d; s/^endmodule/  always @(posedge ramp_clk) load_phi <= plan_start_d \& !(next_reserved_d \& walking_d);\n&/'
run_load_phi_ungated := +test=continue_stalls +seed=1
mutant_stall_on_bubbles := 's/^  wire advance = m_axis_tready | !m_axis_tvalid;/  wire advance = m_axis_tready;/'
run_stall_on_bubbles := +test=stalls +seed=1

.PHONY: revb-bench-mutants

revb-bench-mutants: revb-bench
	$(MAKE) --no-print-directory $(addprefix revb-bench-mutant-,$(REVB_MUTANTS))

revb-bench-mutant-%:
	rm -rf $(REVB_MUTANT_DIR)/$* && mkdir -p $(REVB_MUTANT_DIR)/$*
	cp -r $(REVB_SRC)/rtl $(REVB_MUTANT_DIR)/$*/
	sed -i $(mutant_$*) $(REVB_MUTANT_DIR)/$*/$(REVB_RAMP)
	! cmp -s $(REVB_SRC)/$(REVB_RAMP) $(REVB_MUTANT_DIR)/$*/$(REVB_RAMP)
	$(call revb_bench_build,$(REVB_MUTANT_DIR)/$*,$(addprefix $(CURDIR)/$(REVB_MUTANT_DIR)/$*/,$(RTL_FILES)))
	cd $(REVB_SRC) && timeout $(REVB_BENCH_TIMEOUT) $(CURDIR)/$(REVB_MUTANT_DIR)/$*/obj/Vrxfft_tb $(run_$*) \
	  +period_ns=$(BENCH_PERIOD_NS) > $(CURDIR)/$(REVB_MUTANT_DIR)/$*/run.log 2>&1 < /dev/null || true
	@log=$(REVB_MUTANT_DIR)/$*/run.log; \
	if [ $* = stall_on_bubbles ]; then \
	  reference=$(REVB_BENCH_DIR)/revb/logs/$$(echo "$(run_$*)" | sed 's/+//g; s/  */,/g').log; \
	  timing=$$(grep '^PORT TIMING' $$log || true); \
	  if [ -z "$$timing" ] || ! grep -q '^PORT TIMING' $$reference || grep -qxF "$$timing" $$reference; then \
	    echo "FAIL $*: the port timing does not tell it from the unchanged RTL"; exit 1; \
	  fi; \
	  echo "PASS $*: $$(grep -m 1 '^BENCH' $$log), $$timing against $$(grep '^PORT TIMING' $$reference)"; \
	else \
	  if ! grep -q '^BENCH FAIL' $$log; then echo "FAIL $*: $(run_$*) did not fail"; exit 1; fi; \
	  echo "PASS $*: $$(grep -m 1 -o '^BENCH FAIL.\{0,70\}' $$log)"; \
	fi
