# UNIT CHECKS FOR MUTANT SURVIVORS
# Both run in Icarus in a few seconds and are part of make units.
UNIT_BUILD ?= build/unit
UNIT_RTL ?= rtl
UNIT_MODELS ?= models
MUTANT_BUILD ?= build/tests/mutants

.PHONY: unit-reset-sync unit-engine-gates unit-mutants mutant-reset-sync mutant-engine-gate mutant-twiddle-enable

units: unit-reset-sync unit-engine-gates

unit-reset-sync:
	@mkdir -p $(UNIT_BUILD)/lib
	iverilog -g2012 -s reset_sync_tb -o $(UNIT_BUILD)/lib/reset_sync.vvp tests/unit/lib/reset_sync_tb.v $(UNIT_RTL)/lib/reset_sync.v
	vvp -n $(UNIT_BUILD)/lib/reset_sync.vvp | tee $(UNIT_BUILD)/lib/reset_sync.log
	grep -q "^TEST PASS" $(UNIT_BUILD)/lib/reset_sync.log

ENGINE_GATES_FILES = $(wildcard $(UNIT_RTL)/engine/*.v) $(UNIT_RTL)/lib/ram_256x32.v $(UNIT_RTL)/lib/clock_gate.v \
  $(UNIT_MODELS)/fakeram7_256x32.v $(UNIT_MODELS)/ICGx1_ASAP7_75t_R.v tests/unit/engine/tb_engine_gates.v

unit-engine-gates:
	@mkdir -p $(UNIT_BUILD)/engine/gates
	for count in 2 3; do \
	  echo "== NUM_CMUL=$$count"; \
	  iverilog -g2012 -P tb_engine_gates.NUM_CMUL=$$count -s tb_engine_gates -o $(UNIT_BUILD)/engine/gates/gates$$count.vvp \
	    $(ENGINE_GATES_FILES); \
	  vvp -n $(UNIT_BUILD)/engine/gates/gates$$count.vvp | tee $(UNIT_BUILD)/engine/gates/gates$$count.log; \
	done
	grep -q "^TEST PASS" $(UNIT_BUILD)/engine/gates/gates2.log
	grep -q "^TEST PASS" $(UNIT_BUILD)/engine/gates/gates3.log

# SURVIVORS OF THE MUTANT CHECK
# Each mutant is applied to a copy of the RTL. Its check must pass on the RTL and fail
# with its verdict on the copy.
unit-mutants: mutant-reset-sync mutant-engine-gate mutant-twiddle-enable

# The first stage of the synchronizer is never reset. The unit test takes the module
# that every instance shares, u_apb.u_core_link_reset among them.
RESET_SYNC_MUTANT := $(MUTANT_BUILD)/reset_sync

mutant-reset-sync:
	$(MAKE) --no-print-directory unit-reset-sync
	rm -rf $(RESET_SYNC_MUTANT) && mkdir -p $(RESET_SYNC_MUTANT)
	cp -r rtl models $(RESET_SYNC_MUTANT)/
	sed -i '/^ *first <= 1.b0;/d' $(RESET_SYNC_MUTANT)/rtl/lib/reset_sync.v
	! cmp -s rtl/lib/reset_sync.v $(RESET_SYNC_MUTANT)/rtl/lib/reset_sync.v
	! $(MAKE) --no-print-directory unit-reset-sync UNIT_RTL=$(RESET_SYNC_MUTANT)/rtl UNIT_BUILD=$(RESET_SYNC_MUTANT)/build
	grep -q "^TEST FAIL" $(RESET_SYNC_MUTANT)/build/lib/reset_sync.log

# test_enable inverted at the engine's clock gate, and at no other gate.
ENGINE_GATE_MUTANT := $(MUTANT_BUILD)/engine_gate

mutant-engine-gate:
	$(MAKE) --no-print-directory unit-engine-gates
	rm -rf $(ENGINE_GATE_MUTANT) && mkdir -p $(ENGINE_GATE_MUTANT)
	cp -r rtl models $(ENGINE_GATE_MUTANT)/
	sed -i 's/\.test_enable (scan_en),/.test_enable (~scan_en),/' $(ENGINE_GATE_MUTANT)/rtl/engine/fft_engine.v
	! cmp -s rtl/engine/fft_engine.v $(ENGINE_GATE_MUTANT)/rtl/engine/fft_engine.v
	! $(MAKE) --no-print-directory unit-engine-gates UNIT_RTL=$(ENGINE_GATE_MUTANT)/rtl UNIT_BUILD=$(ENGINE_GATE_MUTANT)/build
	grep -q "^TEST FAIL" $(ENGINE_GATE_MUTANT)/build/engine/gates/gates2.log

# exponent_valid stuck at 1 in the enable of the third table only. Lane 2 is the one
# whose leg input is the constant 3, so the term is forced there alone.
TWIDDLE_ENABLE_MUTANT := $(MUTANT_BUILD)/twiddle_enable

mutant-twiddle-enable:
	$(MAKE) --no-print-directory unit-engine-gates
	rm -rf $(TWIDDLE_ENABLE_MUTANT) && mkdir -p $(TWIDDLE_ENABLE_MUTANT)
	cp -r rtl models $(TWIDDLE_ENABLE_MUTANT)/
	sed -i "s/table_enable <= exponent_valid | table_access;/table_enable <= exponent_valid | (leg == 2'd3) | table_access;/" \
	  $(TWIDDLE_ENABLE_MUTANT)/rtl/engine/twiddle.v
	! cmp -s rtl/engine/twiddle.v $(TWIDDLE_ENABLE_MUTANT)/rtl/engine/twiddle.v
	! $(MAKE) --no-print-directory unit-engine-gates UNIT_RTL=$(TWIDDLE_ENABLE_MUTANT)/rtl UNIT_BUILD=$(TWIDDLE_ENABLE_MUTANT)/build
	grep -q "^TEST FAIL" $(TWIDDLE_ENABLE_MUTANT)/build/engine/gates/gates2.log
