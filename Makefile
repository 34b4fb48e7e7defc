# Mastic-ILV build, checks and sign-off

SHELL := /bin/bash
CONFIG := signoff/mastic_ilv.toml
BUILD := build
# Runs repeat exactly at a fixed thread count, so it is pinned here.
THREADS := 14
# signoff's jobs in the function steps, which CI sets beside the flow
JOBS ?= $(THREADS)

.PHONY: all ci threads lock bench mutants mutant_proofs coverage reset4state start_state eco_sources eco_bench early model clean

all: place

include flow/flow.mk
include flow/eco.mk

# Specification's limits against the project's copy
lock:
	signoff lock

# Bench on the RTL (and mutants once the bench passes)
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(JOBS) --out $(BUILD)/signoff/mutants

# ECO rst_fab: release 1.1's rtl/ and tb/ stay as they are, and the ECO's
# patches go on a copy. ECO_RTL_PATCH= leaves the RTL as released, so that the
# ECO's bench runs against the fault it tests for.
ECO_RST_FAB := $(BUILD)/eco/rst_fab
ECO_RTL_PATCH ?= eco/rst_fab/rtl.patch
ECO_TB_PATCH := eco/rst_fab/tb.patch

eco_sources:
	rm -rf $(ECO_RST_FAB)
	mkdir -p $(ECO_RST_FAB)
	cp -r rtl tb $(ECO_RST_FAB)/
	@if [ -n "$(ECO_RTL_PATCH)" ] && [ -f "$(ECO_RTL_PATCH)" ]; then \
	  echo "eco_sources: $(ECO_RTL_PATCH)"; \
	  patch -d $(ECO_RST_FAB) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$(ECO_RTL_PATCH) \
	    || { echo "eco_sources: FAIL, $(ECO_RTL_PATCH) does not apply to rtl/"; exit 1; }; \
	else \
	  echo "eco_sources: no RTL patch, rtl/ as released"; \
	fi
	@echo "eco_sources: $(ECO_TB_PATCH)"
	@patch -d $(ECO_RST_FAB) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$(ECO_TB_PATCH) \
	  || { echo "eco_sources: FAIL, $(ECO_TB_PATCH) does not apply to tb/"; exit 1; }
	@if find $(ECO_RST_FAB) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "eco_sources: FAIL, rejected hunks under $(ECO_RST_FAB)"; exit 1; fi

eco_bench: eco_sources
	signoff run signoff/mastic_ilv_rst_fab.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/eco_rst_fab_bench

# Equivalence proofs of the mutants that the bench leaves alive
MUTANT_PROOFS ?= formal/mutants/proofs.toml

mutant_proofs:
	formal/mutants/prove.py --list $(MUTANT_PROOFS) --build $(BUILD)/mutant_proofs

coverage:
	signoff run $(CONFIG) --only coverage -j $(JOBS) --out $(BUILD)/signoff/coverage

# Four-state reset simulation
reset4state:
	scripts/reset_4state.sh --via-yosys

# Bench's AHB test from a forced start-up state of the error front end
start_state:
	scripts/start_state.sh

# Constraints and taps on the placed database
early: $(BUILD)/flow/3_place.odb
	signoff run $(CONFIG) --early $(BUILD)/flow/3_place.odb -j $(THREADS) --out $(BUILD)/signoff/early

# Murphi models, outside CI
model:
	$(MAKE) -C model

ci:
	scripts/ci.sh

threads:
	@echo $(THREADS)

clean:
	rm -rf $(BUILD)/*
