ROOT  ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/buffer

SOURCES = $(ROOT)/rtl/lib/clock_gate.v \
          $(ROOT)/rtl/lib/ram_256x64.v \
          $(ROOT)/models/ICGx1_ASAP7_75t_R.v \
          $(ROOT)/models/fakeram_256x64.v

VERILATOR = verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert --top-module buffer_tb

RUNS = "seed=1" "seed=2 +symbols=9" "seed=3 +symbols=12" "seed=4"

# The ownership check frees a buffer once its unload has read every word once,
# which is the rule that review R1 rejects. The R1 assertion must then fire.
WRONG_RULE = s/unload_event & ~unload_turn)/unload_request \& (unload_bin == 11'd1023) \& ~unload_turn)/; \
             s/unload_event & unload_turn)/unload_request \& (unload_bin == 11'd1023) \& unload_turn)/

.PHONY: run ownership clean

run: $(BUILD)/buffer_tb
	@status=0; for arguments in $(RUNS); do \
	  echo "== +$$arguments"; \
	  $(BUILD)/buffer_tb +$$arguments > $(BUILD)/last.log 2>&1; \
	  tail -n 25 $(BUILD)/last.log; \
	  grep -q "^TEST PASS" $(BUILD)/last.log && ! grep -q "TEST FAIL\|%Error" $(BUILD)/last.log || status=1; \
	done; exit $$status

ownership: $(BUILD)/wrong/buffer_tb
	@$(BUILD)/wrong/buffer_tb +seed=1 > $(BUILD)/wrong/run.log 2>&1; \
	grep -m 1 "before its unload read bin" $(BUILD)/wrong/run.log || { echo "R1 assertion did not fire"; exit 1; }

$(BUILD)/buffer_tb: buffer_tb.sv $(ROOT)/rtl/buffer/fft_buffer.v $(SOURCES)
	mkdir -p $(BUILD)
	$(VERILATOR) -Mdir $(BUILD)/obj -o $(BUILD)/buffer_tb buffer_tb.sv $(ROOT)/rtl/buffer/fft_buffer.v $(SOURCES)

$(BUILD)/wrong/buffer_tb: buffer_tb.sv $(ROOT)/rtl/buffer/fft_buffer.v $(SOURCES)
	mkdir -p $(BUILD)/wrong
	sed -e "$(WRONG_RULE)" $(ROOT)/rtl/buffer/fft_buffer.v > $(BUILD)/wrong/fft_buffer.v
	! cmp -s $(BUILD)/wrong/fft_buffer.v $(ROOT)/rtl/buffer/fft_buffer.v
	$(VERILATOR) -Mdir $(BUILD)/wrong/obj -o $(BUILD)/wrong/buffer_tb buffer_tb.sv $(BUILD)/wrong/fft_buffer.v $(SOURCES)

clean:
	rm -rf $(BUILD)
