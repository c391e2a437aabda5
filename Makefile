# ============================================================================
# Makefile : simulation, flow, models and sign-off of ipr
# ============================================================================

SHELL      := /bin/bash
THREADS    ?= 4
SIGNOFF    ?= signoff
# Extra flags of the sign-off run in `make signoff`, for example --record
SIGNOFF_FLAGS ?=
CONFIG     := signoff/ipr.toml
PYTHON     ?= python3

design_list = $(shell $(PYTHON) -c 'import json,sys; d=json.load(open("design.json")); print(" ".join($(1)))')

RTL_FILES   := $(call design_list,d["files"])
BENCH_FILES := $(call design_list,d["bench"]["files"])
BENCH_TOP   := $(call design_list,[d["bench"]["top"]])

export RTL_FILES

.PHONY: all lint sim bench-all model ci ci-function ci-early signoff clean-sim

all: lint

# ----------------------------------------------------------------------------
# Lint and simulation
# ----------------------------------------------------------------------------

SIM_DIR := build/sim
TEST    ?= workload
SEED    ?= 1

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module ipr $(RTL_FILES) tb/fakeram_256x64.sv tb/asap7_cells.sv

$(SIM_DIR)/V$(BENCH_TOP): $(RTL_FILES) $(BENCH_FILES) design.json
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module $(BENCH_TOP) -Mdir $(SIM_DIR) \
	  $(RTL_FILES) $(BENCH_FILES) > $(SIM_DIR)/build.log 2>&1 || (tail -40 $(SIM_DIR)/build.log; exit 1)

sim: $(SIM_DIR)/V$(BENCH_TOP)
	$(SIM_DIR)/V$(BENCH_TOP) +test=$(TEST) +seed=$(SEED)

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------

-include model/model.mk

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

include flow/flow.mk
include checks/checks.mk
include tests/xprop/xprop.mk
include tests/formal/formal.mk
include tests/loop/loop.mk
include tests/ir/ir.mk
include tests/status/status.mk
include tests/equiv/equiv.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_OUT := build/signoff-ci

ci: ci-function status-test status-starve-test flow-ci ci-early

ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/function

ci-early: flow-ci
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/5_global.odb --out $(CI_OUT)/early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole pass from a clean checkout: the flow to GDS and the hand-off
# views, the sign-off run and the project's own checks. The views come
# first, since sign-off compares the committed ones with them. Each part
# runs even after another failed, and the target fails at the end if any did.
signoff:
	$(MAKE) views
	$(MAKE) --no-print-directory stage-sums
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	$(MAKE) --no-print-directory xprop || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a part failed"; fi; \
	exit $$status
