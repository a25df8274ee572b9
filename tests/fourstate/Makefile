ROOT  ?= $(abspath ../..)
BUILD ?= $(ROOT)/build/fourstate

SOURCES = $(ROOT)/rtl/rxfft.v \
          $(wildcard $(ROOT)/rtl/apb/*.v) \
          $(wildcard $(ROOT)/rtl/window/*.v) \
          $(wildcard $(ROOT)/rtl/buffer/*.v) \
          $(wildcard $(ROOT)/rtl/engine/*.v) \
          $(wildcard $(ROOT)/rtl/ramp/*.v) \
          $(wildcard $(ROOT)/rtl/lib/*.v) \
          $(wildcard $(ROOT)/models/*.v)

.PHONY: run clean

run: $(BUILD)/fourstate.vvp
	vvp -n $(BUILD)/fourstate.vvp | tee $(BUILD)/fourstate.log
	grep -q "^FOURSTATE PASS" $(BUILD)/fourstate.log

$(BUILD)/fourstate.vvp: fourstate_tb.v $(SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2012 -s fourstate_tb -o $@ fourstate_tb.v $(SOURCES)

clean:
	rm -rf $(BUILD)
