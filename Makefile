# ============================================================================
# Makefile : Braeburn-LLR build, checks and sign-off
# ============================================================================

PROJECT_DIR := $(abspath .)
SIGNOFF_CFG := signoff/braeburn_llr.toml

include flow/flow.mk
include model/murphi/model.mk

.PHONY: all ci ci-function bench help

all: place

# ------------------------------------------------------------------ CI --
# Each step writes its own verdict, and ci fails if any step failed.
ci:
	@rm -rf build/ci && mkdir -p build/ci
	@bash scripts/ci_step function $(MAKE) --no-print-directory ci-function
	@bash scripts/ci_step flow     $(MAKE) --no-print-directory flow-ci
	@bash scripts/ci_summary build/ci

ci-function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,mutants,goals --out build/signoff/ci-function

bench:
	signoff run $(SIGNOFF_CFG) --only design,bench --out build/signoff/bench

help:
	@echo "targets: ci, bench, model, synth, floorplan, place, place-report, place-congestion, flow-checks, flow-selftest"
