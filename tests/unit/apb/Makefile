ROOT  ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/apb

SOURCES = $(ROOT)/rtl/apb/rxfft_apb.v \
          $(ROOT)/rtl/lib/reset_sync.v \
          $(ROOT)/rtl/lib/sync_bit.v

RUNS = "seed=1" "seed=2" "seed=3" "seed=4" "seed=5" "seed=6"

.PHONY: run clean

run: $(BUILD)/apb_tb
	@status=0; for arguments in $(RUNS); do \
	  echo "== +$$arguments"; \
	  $(BUILD)/apb_tb +$$arguments > $(BUILD)/last.log 2>&1; \
	  tail -n 25 $(BUILD)/last.log; \
	  grep -q "^TEST PASS" $(BUILD)/last.log && ! grep -q "TEST FAIL\|%Error" $(BUILD)/last.log || status=1; \
	done; exit $$status

$(BUILD)/apb_tb: apb_tb.sv $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
	  --top-module apb_tb -Mdir $(BUILD)/obj -o $(BUILD)/apb_tb apb_tb.sv $(SOURCES)

clean:
	rm -rf $(BUILD)
