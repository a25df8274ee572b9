ROOT   ?= $(abspath ../../..)
BUILD  ?= $(ROOT)/build/unit/window
RTL    ?= $(ROOT)/rtl
MODELS ?= $(ROOT)/models
PYTHON ?= python3

SOURCES = $(RTL)/window/rx_window.v \
          $(RTL)/window/window_input.v \
          $(RTL)/window/window_weight.v \
          $(RTL)/lib/clock_gate.v \
          $(RTL)/lib/ram_128x64.v \
          $(RTL)/lib/ram_256x32.v \
          $(MODELS)/ICGx1_ASAP7_75t_R.v \
          $(MODELS)/fakeram7_128x64.v \
          $(MODELS)/fakeram7_256x32.v

RUNS = "case=$(BUILD)/mixed" \
       "case=$(BUILD)/mixed +churn=1 +seed=2" \
       "case=$(BUILD)/mixed +run_test=1 +seed=3" \
       "case=$(BUILD)/prefix_zero" \
       "case=$(BUILD)/prefix_zero +run_test=1 +seed=4" \
       "case=$(BUILD)/errors" \
       "case=$(BUILD)/errors +churn=1 +run_test=1 +seed=5" \
       "case=$(BUILD)/full_rate" \
       "case=$(BUILD)/prefix_wait" \
       "case=$(BUILD)/prefix_wait +run_test=1 +seed=6" \
       "case=$(BUILD)/prefix_wait +churn=1 +seed=7"

.PHONY: run clean

run: $(BUILD)/window_tb $(BUILD)/mixed/summary.hex
	@status=0; for arguments in $(RUNS); do \
	  echo "== +$$arguments"; \
	  $(BUILD)/window_tb +$$arguments > $(BUILD)/last.log 2>&1; \
	  tail -n 25 $(BUILD)/last.log; \
	  grep -q "^TEST PASS" $(BUILD)/last.log && ! grep -q "TEST FAIL\|%Error" $(BUILD)/last.log || status=1; \
	done; exit $$status

$(BUILD)/window_tb: window_tb.sv $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
	  --top-module window_tb -Mdir $(BUILD)/obj -o $(BUILD)/window_tb window_tb.sv $(SOURCES)

$(BUILD)/mixed/summary.hex: window_cases.py $(ROOT)/model/rxfft_model.py
	$(PYTHON) window_cases.py $(BUILD)

clean:
	rm -rf $(BUILD)
