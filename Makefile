# Mastic-ILV build, checks and sign-off

SHELL := /bin/bash
CONFIG := signoff/mastic_ilv.toml
BUILD := build
# Runs repeat exactly at a fixed thread count, so it is pinned here.
THREADS := 14
# signoff's jobs in the function steps, which CI sets beside the flow
JOBS ?= $(THREADS)

.PHONY: all ci threads lock bench mutants mutant_proofs coverage reset4state start_state early model clean

all: place

include flow/flow.mk

# Specification's limits against the project's copy
lock:
	signoff lock

# Bench on the RTL (and mutants once the bench passes)
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(JOBS) --out $(BUILD)/signoff/mutants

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
