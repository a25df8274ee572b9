# REVISION B
# The sources with eco/continue.patch applied, in a copy that every call rebuilds.
# The copy takes model/ too, since the unit vectors are written by the model.
REVB_DIR ?= build/revb
REVB_SRC := $(REVB_DIR)/src
REVB_PATCH := eco/continue.patch
REVB_THREADS ?= 2

.PHONY: revb-sources revb-units revb-patch

# A hunk that needs an offset or fuzz counts as a failure, as does a reject.
revb-sources:
	rm -rf $(REVB_SRC)
	mkdir -p $(REVB_SRC)
	cp -r rtl models model tb tests design.json $(REVB_SRC)/
	patch -d $(REVB_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch < $(REVB_PATCH) | tee $(REVB_DIR)/patch.log
	! grep -E 'offset|fuzz|FAILED|rejects|Reversed|malformed' $(REVB_DIR)/patch.log

# The ramp unit test on revision B vectors, then the ramp comparison against the first version.
revb-units: revb-sources
	cd $(REVB_SRC) && $(PYTHON) model/rxfft_model.py --revision B
	RXFFT_REVISION=B BUILD=$(CURDIR)/$(REVB_DIR)/unit/ramp THREADS=$(REVB_THREADS) sh $(REVB_SRC)/tests/unit/ramp/run.sh
	cd $(REVB_SRC) && RXFFT_REVISION=B BUILD=$(CURDIR)/$(REVB_DIR)/lockstep THREADS=$(REVB_THREADS) \
	  sh tests/lockstep/lockstep.sh -l all 1 2 3 4 5 6

# Rewrites the rtl/ part of the patch from an edited copy (REVB_TREE), keeping the other sections.
REVB_TREE ?= $(REVB_SRC)

revb-patch:
	$(PYTHON) eco/make_patch.py $(REVB_TREE)
