# ============================================================================
# Makefile : Braeburn-LLR build, checks and sign-off
# ============================================================================

PROJECT_DIR := $(abspath .)
SIGNOFF_CFG := signoff/braeburn_llr.toml

include flow/flow.mk
include model/murphi/model.mk
include scripts/checks.mk

.PHONY: all ci ci-function bench bench-selftest signoff signoff-run signoff-vt help

all: place

# ------------------------------------------------------------------ CI --
# The two steps share no file and run side by side, the flow on its pinned
# thread count. Each writes its own verdict, and ci fails if any step failed.
ci:
	@rm -rf build/ci && mkdir -p build/ci
	@date +%s > build/ci/start
	@bash scripts/ci_step function $(MAKE) --no-print-directory ci-function & \
	 bash scripts/ci_step flow     $(MAKE) --no-print-directory flow-ci & \
	 wait
	@echo "ci: $$(( $$(date +%s) - $$(cat build/ci/start) )) s"
	@bash scripts/ci_summary build/ci function flow

# The goals wait for make signoff, since the outline's goal is measured on
# the routed database.
ci-function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

bench:
	signoff run $(SIGNOFF_CFG) --only design,bench --out build/signoff/bench

# The bench must fail on the RTL without the reset guard and on the RTL
# whose INIT did not wait for a transmit mask (outside CI).
bench-selftest:
	@rm -rf build/bench-cases && mkdir -p build/bench-cases
	tests/cases/bench_guard_bad.sh build/bench-cases/guard
	tests/cases/bench_init_bad.sh build/bench-cases/init
	! (cd build/bench-cases/guard && signoff run $(SIGNOFF_CFG) --only bench --out build/signoff/bench-guard) > build/bench-cases/guard.log 2>&1
	grep -q 'fail run/test=lateinit' build/bench-cases/guard.log
	! (cd build/bench-cases/init && signoff run $(SIGNOFF_CFG) --only bench --out build/signoff/bench-init) > build/bench-cases/init.log 2>&1
	grep -q 'fail run/test=lateinit' build/bench-cases/init.log
	@echo "bench-selftest: the bench failed on both bad copies"

# ------------------------------------------------------------ sign-off --
# Every stage to GDS and the hand-off views, the sign-off command, the
# project's own checks and the views check, which compares the hand-off
# views with sign-off's parasitics. Each step records its verdict in
# build/signoff-steps, and the target fails if any step failed.
SIGNOFF_OUT   := build/signoff/braeburn_llr
SIGNOFF_STEPS := build/signoff-steps

signoff:
	@rm -rf $(SIGNOFF_STEPS) && mkdir -p $(SIGNOFF_STEPS)
	@date +%s > $(SIGNOFF_STEPS)/start
	@STEP_FOLDER=$(SIGNOFF_STEPS) bash scripts/ci_step flow     $(MAKE) --no-print-directory views layout-picture
	@STEP_FOLDER=$(SIGNOFF_STEPS) bash scripts/ci_step signoff  $(MAKE) --no-print-directory signoff-run
	@STEP_FOLDER=$(SIGNOFF_STEPS) bash scripts/ci_step vt       $(MAKE) --no-print-directory signoff-vt
	@STEP_FOLDER=$(SIGNOFF_STEPS) bash scripts/ci_step own      $(MAKE) --no-print-directory own-checks
	@STEP_FOLDER=$(SIGNOFF_STEPS) bash scripts/ci_step views    $(MAKE) --no-print-directory views-check
	@echo "signoff: $$(( $$(date +%s) - $$(cat $(SIGNOFF_STEPS)/start) )) s on $(FLOW_THREADS) threads"
	@bash scripts/ci_summary $(SIGNOFF_STEPS) flow signoff vt own views

signoff-run:
	signoff run $(SIGNOFF_CFG) -j $(FLOW_THREADS) --record --out $(SIGNOFF_OUT)

# Every netlist and database from synthesis to the final one, named one by
# one, so that a stage's missing file fails the check. The threshold mix
# goes to the hand-off views.
VT_DATABASES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 2_floorplan \
                3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place \
                4_1_cts 4_cts 5_1_grt 5_2_route 5_3_fillcell 5_4_split 5_4_balance 5_4_eco 5_4_trim 5_4_touch 5_4_sinks 5_route 6_1_fill 6_final
VT_FILES     := $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v $(VT_DATABASES:%=$(FLOW_RESULTS)/%.odb) $(FLOW_RESULTS)/6_final.v
VT_REPORT    := $(FLOW_VIEWS)/braeburn_llr_vt_mix.txt

signoff-vt:
	@mkdir -p $(FLOW_VIEWS)
	scripts/slvt_check --jobs 3 --report $(VT_REPORT) --final $(FLOW_RESULTS)/6_final.odb $(VT_FILES)

help:
	@echo "targets: ci, bench, model, model-counterexamples, synth, floorplan, place, place-report, place-congestion, flow-checks, flow-selftest"
	@echo "         views, views-check, views-selftest, signoff-vt, vt-selftest, trim, layout-picture"
	@echo "         spare-check, spare-selftest, db-checksum, db-checksum-selftest, hold-classes"
