# =============================================================================
# Makefile : build, verification and sign-off of the Cuero-LZD slice
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

DESIGN      := cuero_lzd
BUILD       := build
BLOCK       := $(BUILD)/$(DESIGN)
SIGNOFF     := signoff/$(DESIGN).toml
THREADS     ?= 8
PYTHON      ?= python3

# The package comes first, as in design.json
RTL_FILES   := rtl/cuero_datapath_pkg.sv $(filter-out rtl/cuero_datapath_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_FILES := $(sort $(wildcard tb/*.sv tb/macros/*.sv))

.PHONY: all model-test cases lint bench mutants coverage ci ci-function ci-layout clean

all: place

# -----------------------------------------------------------------------------
# Reference model and test cases
# -----------------------------------------------------------------------------

model-test:
	$(PYTHON) model/test_model.py

# The committed cases are generated; this rebuilds them in place
cases:
	$(PYTHON) model/make_cases.py

# -----------------------------------------------------------------------------
# RTL checks and bench under sign-off
# -----------------------------------------------------------------------------

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module $(DESIGN) \
	  checks/lint.vlt $(RTL_FILES) tb/macros/*.sv checks/clock_gate_cell.v checks/tie_cells.v

bench:
	signoff run $(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(SIGNOFF) --only coverage --out $(BUILD)/signoff/coverage

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# The function checks run beside synthesis, which uses one core. The layout chain then takes its threads,
# and the early sign-off its jobs beside detailed placement.
CI_FUNCTION_JOBS  := 6
CI_LAYOUT_THREADS := 8
CI_EARLY_JOBS     := 4

ci:
	$(MAKE) -j 2 ci-function ci-layout

ci-function: model-test
	signoff run $(SIGNOFF) --only lock,design,bench,mutants,coverage -j $(CI_FUNCTION_JOBS) --out $(BUILD)/signoff/ci

# CI places without the timing-driven rounds of global placement, which take
# about 30 of its minutes and decide slack, which CI does not judge.
ci-layout: synth
	$(MAKE) -j 2 ci-flow THREADS=$(CI_LAYOUT_THREADS) EARLY_JOBS=$(CI_EARLY_JOBS) GPL_TIMING_DRIVEN=0

# -----------------------------------------------------------------------------
# Implementation stages
# -----------------------------------------------------------------------------

-include flow/synth.mk
-include flow/layout.mk
-include flow/route.mk
-include flow/kit_update.mk
-include eco/eco.mk
-include eco/digest.mk
-include eco/metal.mk
-include flow/spares.mk
-include flow/signoff.mk
-include checks/checks.mk

clean:
	rm -rf $(BUILD)/$(DESIGN) $(BUILD)/signoff
