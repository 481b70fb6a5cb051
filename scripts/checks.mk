# ============================================================================
# checks.mk : own checks on the final database, with self-tests
# ============================================================================

CHECKS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_RESULTS ?= $(CHECKS_PROJECT)/build/flow/results/asap7/braeburn_llr/base
CHECKS_OUT     ?= $(CHECKS_PROJECT)/build/checks

# A database may stand in for the netlist. An empty CHECKS_SPEF times the
# clock tree on parasitics estimated from placement.
CHECKS_NETLIST     ?= $(CHECKS_RESULTS)/6_final.v
CHECKS_ODB         ?= $(CHECKS_RESULTS)/6_final.odb
CHECKS_PLACED      ?= $(CHECKS_RESULTS)/3_place.odb
CHECKS_SPEF        ?= $(CHECKS_RESULTS)/6_final.spef
# The tree's own target over every register and memory clock pin at SS
# and FF (specification, section 9.1).
CHECKS_MAX_SKEW_PS ?= 62.5

# The views are checked against the final database and sign-off's own
# parasitics of each corner.
CHECKS_VIEWS      ?= $(CHECKS_PROJECT)/build/flow/views
CHECKS_PARASITICS ?= $(CHECKS_PROJECT)/build/signoff/braeburn_llr/parasitics
CHECKS_PLATFORM   ?= $(CHECKS_PROJECT)/build/flow/platform/asap7

CHECKS_SCRIPTS := $(CHECKS_PROJECT)/scripts
CHECKS_CASES   := $(CHECKS_PROJECT)/tests/cases
CHECKS_BAD     := $(CHECKS_OUT)/cases

SCAN_SHIFT_RUN   = $(CHECKS_SCRIPTS)/scan_shift $(CHECKS_NETLIST) --out $(CHECKS_OUT)/scan_shift
RESET_XSIM_RUN   = $(CHECKS_SCRIPTS)/reset_xsim $(CHECKS_NETLIST) --out $(CHECKS_OUT)/reset_xsim
CLOCK_REPORT_RUN = $(CHECKS_SCRIPTS)/clock_report $(CHECKS_ODB) $(CHECKS_SPEF) \
                   --max-skew-ps $(CHECKS_MAX_SKEW_PS) --out $(CHECKS_OUT)/clock_report
SPARE_CHECK_RUN  = $(CHECKS_SCRIPTS)/spare_check $(CHECKS_ODB) --placed $(CHECKS_PLACED) --out $(CHECKS_OUT)/spare_check
VIEWS_CHECK_RUN  = $(CHECKS_SCRIPTS)/views_check --views $(CHECKS_VIEWS) --results $(CHECKS_RESULTS) \
                   --parasitics $(CHECKS_PARASITICS) --platform $(CHECKS_PLATFORM)

# Hold repair cells by class, on a routed database and the folder of its
# SS, TT and FF parasitics. HOLD_RUN names the run in the table's first line.
# HOLD_TRIM, the hold trim's report, adds the trim's reading of each port
# that stays over-repaired at all three corners; empty leaves it out.
HOLD_ODB      ?= $(CHECKS_ODB)
HOLD_SPEF     ?= $(CHECKS_PROJECT)/build/signoff/braeburn_llr/parasitics
HOLD_PLATFORM ?= $(CHECKS_PROJECT)/build/flow/platform/asap7
HOLD_RUN      ?=
HOLD_OUT      ?= $(CHECKS_OUT)/hold_classes
HOLD_TRIM     ?= $(CHECKS_PROJECT)/build/flow/reports/asap7/braeburn_llr/base/5_4_trim.txt
HOLD_CLASSES   = $(CHECKS_SCRIPTS)/hold_classes --platform $(HOLD_PLATFORM) $(if $(HOLD_RUN),--run $(HOLD_RUN))

.PHONY: scan-shift reset-xsim clock-report spare-check own-checks own-checks-selftest spare-selftest \
        hold-classes hold-classes-selftest views-check views-selftest db-checksum db-checksum-selftest

# -------------------------------------------------------------- checks --
scan-shift:
	$(SCAN_SHIFT_RUN)

reset-xsim:
	$(RESET_XSIM_RUN)

clock-report:
	$(CLOCK_REPORT_RUN)

spare-check:
	$(SPARE_CHECK_RUN)

hold-classes:
	$(HOLD_CLASSES) $(HOLD_ODB) $(HOLD_SPEF) --out $(HOLD_OUT) $(if $(HOLD_TRIM),--trim $(HOLD_TRIM))

# Every check runs even after one has failed.
own-checks:
	@failed=""; \
	$(SCAN_SHIFT_RUN) || failed="$$failed scan-shift"; \
	$(RESET_XSIM_RUN) || failed="$$failed reset-xsim"; \
	$(CLOCK_REPORT_RUN) || failed="$$failed clock-report"; \
	$(SPARE_CHECK_RUN) || failed="$$failed spare-check"; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL ($${failed# })"; exit 1; fi; \
	echo "own-checks: PASS"

# ------------------------------------------------------------ selftest --
# Each check must fail on its bad case, and for the planted reason.
own-checks-selftest:
	@mkdir -p $(CHECKS_BAD)
	$(CHECKS_CASES)/scan_chain_bad.py cut $(CHECKS_NETLIST) $(CHECKS_BAD)/scan_cut.v
	! $(CHECKS_SCRIPTS)/scan_shift $(CHECKS_BAD)/scan_cut.v --out $(CHECKS_BAD)/scan_cut > $(CHECKS_BAD)/scan_cut.log 2>&1
	grep -q 'FAIL tied to' $(CHECKS_BAD)/scan_cut.log
	$(CHECKS_CASES)/scan_chain_bad.py enable $(CHECKS_NETLIST) $(CHECKS_BAD)/scan_enable.v
	! $(CHECKS_SCRIPTS)/scan_shift $(CHECKS_BAD)/scan_enable.v --out $(CHECKS_BAD)/scan_enable > $(CHECKS_BAD)/scan_enable.log 2>&1
	grep -q 'bits differ from the traced chain' $(CHECKS_BAD)/scan_enable.log
	! $(CHECKS_SCRIPTS)/scan_shift $(CHECKS_BAD)/missing.v > $(CHECKS_BAD)/scan_missing.log 2>&1
	$(CHECKS_CASES)/reset_cut.py $(CHECKS_NETLIST) $(CHECKS_BAD)/reset_cut.v
	! $(CHECKS_SCRIPTS)/reset_xsim $(CHECKS_BAD)/reset_cut.v --out $(CHECKS_BAD)/reset_cut > $(CHECKS_BAD)/reset_cut.log 2>&1
	grep -q 's_axi_bvalid .* FAIL' $(CHECKS_BAD)/reset_cut.log
	! $(CHECKS_SCRIPTS)/reset_xsim $(CHECKS_BAD)/missing.v > $(CHECKS_BAD)/reset_missing.log 2>&1
	CASE_IN=$(CHECKS_ODB) CASE_OUT=$(CHECKS_BAD)/clock_cut.odb CASE_FAULT=cut \
	openroad -no_init -no_splash -exit $(CHECKS_CASES)/clock_bad.tcl > $(CHECKS_BAD)/clock_cut_case.log 2>&1
	! $(CHECKS_SCRIPTS)/clock_report $(CHECKS_BAD)/clock_cut.odb --out $(CHECKS_BAD)/clock_cut > $(CHECKS_BAD)/clock_cut.log 2>&1
	grep -q 'have no propagated clock' $(CHECKS_BAD)/clock_cut.log
	CASE_IN=$(CHECKS_ODB) CASE_OUT=$(CHECKS_BAD)/clock_flat.odb CASE_FAULT=flat \
	openroad -no_init -no_splash -exit $(CHECKS_CASES)/clock_bad.tcl > $(CHECKS_BAD)/clock_flat_case.log 2>&1
	! $(CHECKS_SCRIPTS)/clock_report $(CHECKS_BAD)/clock_flat.odb --out $(CHECKS_BAD)/clock_flat > $(CHECKS_BAD)/clock_flat.log 2>&1
	grep -q 'has no clock tree' $(CHECKS_BAD)/clock_flat.log
	! $(CHECKS_SCRIPTS)/clock_report $(CHECKS_BAD)/missing.odb > $(CHECKS_BAD)/clock_missing.log 2>&1
	! $(CHECKS_SCRIPTS)/clock_report $(CHECKS_ODB) $(CHECKS_SPEF) --max-skew-ps 1000 --max-utilization-pct 10 \
	    --max-hold-cells 10 --out $(CHECKS_BAD)/clock_limits > $(CHECKS_BAD)/clock_limits.log 2>&1
	grep -q 'utilization .* over 10%' $(CHECKS_BAD)/clock_limits/clock_report.txt
	grep -q 'hold-repair cells over 10' $(CHECKS_BAD)/clock_limits/clock_report.txt
	@echo "own-checks-selftest: every bad case failed as it must"

# A spare with a floating input, and a spare gone since placement.
spare-selftest:
	@mkdir -p $(CHECKS_BAD)
	CASE_IN=$(CHECKS_ODB) CASE_OUT=$(CHECKS_BAD)/spare_input.odb CASE_FAULT=input \
	openroad -no_init -no_splash -exit $(CHECKS_CASES)/spare_bad.tcl > $(CHECKS_BAD)/spare_input_case.log 2>&1
	! $(CHECKS_SCRIPTS)/spare_check $(CHECKS_BAD)/spare_input.odb --out $(CHECKS_BAD)/spare_input > $(CHECKS_BAD)/spare_input.log 2>&1
	grep -q '^MISS  spare_g00_nand2/B is on no net' $(CHECKS_BAD)/spare_input.log
	CASE_IN=$(CHECKS_ODB) CASE_OUT=$(CHECKS_BAD)/spare_removed.odb CASE_FAULT=removed \
	openroad -no_init -no_splash -exit $(CHECKS_CASES)/spare_bad.tcl > $(CHECKS_BAD)/spare_removed_case.log 2>&1
	! $(CHECKS_SCRIPTS)/spare_check $(CHECKS_BAD)/spare_removed.odb --placed $(CHECKS_PLACED) \
	    --out $(CHECKS_BAD)/spare_removed > $(CHECKS_BAD)/spare_removed.log 2>&1
	grep -q '^MISS  spare_g00_xor2 (XOR2x1_ASAP7_75t_R) of the placed database is gone' $(CHECKS_BAD)/spare_removed.log
	! $(CHECKS_SCRIPTS)/spare_check $(CHECKS_BAD)/missing.odb --out $(CHECKS_BAD)/spare_missing > $(CHECKS_BAD)/spare_missing.log 2>&1
	grep -q 'FAIL (no database' $(CHECKS_BAD)/spare_missing.log
	@echo "spare-selftest: both bad spare databases failed as they must"

# The table must not come out of a parasitics folder that lacks FF.spef or
# whose FF.spef is cut short, nor of a trim report with a row that it cannot
# read (here a resized cell without its new master).
hold-classes-selftest:
	@mkdir -p $(CHECKS_BAD)
	$(CHECKS_CASES)/hold_spef_bad.sh missing $(HOLD_SPEF) $(CHECKS_BAD)/spef_missing
	! $(HOLD_CLASSES) $(HOLD_ODB) $(CHECKS_BAD)/spef_missing --out $(CHECKS_BAD)/hold_missing > $(CHECKS_BAD)/hold_missing.log 2>&1
	grep -q 'FAIL (no parasitics .*/FF.spef)' $(CHECKS_BAD)/hold_missing.log
	$(CHECKS_CASES)/hold_spef_bad.sh cut $(HOLD_SPEF) $(CHECKS_BAD)/spef_cut
	! $(HOLD_CLASSES) $(HOLD_ODB) $(CHECKS_BAD)/spef_cut --out $(CHECKS_BAD)/hold_cut > $(CHECKS_BAD)/hold_cut.log 2>&1
	grep -q 'session FF: .*loaded drivers have no parasitics' $(CHECKS_BAD)/hold_cut.log
	{ cat $(HOLD_TRIM); echo 'hold0 HB4xp67_ASAP7_75t_R resized - 30.0 6.0'; } > $(CHECKS_BAD)/trim_bad.txt
	! $(HOLD_CLASSES) $(HOLD_ODB) $(HOLD_SPEF) --trim $(CHECKS_BAD)/trim_bad.txt --out $(CHECKS_BAD)/hold_trim \
	  > $(CHECKS_BAD)/hold_trim.log 2>&1
	grep -q 'FAIL (unparsed line .* of .*trim_bad.txt: hold0 ' $(CHECKS_BAD)/hold_trim.log
	@echo "hold-classes-selftest: both bad parasitics folders and the bad trim report failed as they must"

# -------------------------------------------------------- hand-off views --
views-check:
	$(VIEWS_CHECK_RUN) --out $(CHECKS_OUT)/views_check

# Each view check must fail on its bad view, and on views that are missing.
VIEWS_BAD := $(CHECKS_BAD)/views

views-selftest:
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	$(CHECKS_CASES)/views_bad.py lef $(CHECKS_VIEWS)/braeburn_llr.lef $(VIEWS_BAD)/pin_gone.lef
	! $(VIEWS_CHECK_RUN) --only lef --lef $(VIEWS_BAD)/pin_gone.lef --out $(VIEWS_BAD)/lef > $(VIEWS_BAD)/lef.log 2>&1
	grep -q 'netlist ports without a LEF pin (pcs_rx_data\[3\])' $(VIEWS_BAD)/lef.log
	$(CHECKS_CASES)/views_bad.py liberty $(CHECKS_VIEWS)/braeburn_llr_SS.lib $(VIEWS_BAD)/arc_SS.lib
	! $(VIEWS_CHECK_RUN) --only liberty --corners SS --liberty '$(VIEWS_BAD)/arc_{corner}.lib' \
	    --out $(VIEWS_BAD)/liberty > $(VIEWS_BAD)/liberty.log 2>&1
	grep -q 'SS setup pcs_rx_data\[0\]: the model is +50' $(VIEWS_BAD)/liberty.log
	$(CHECKS_CASES)/views_bad.py netlist $(CHECKS_VIEWS)/braeburn_llr.v $(VIEWS_BAD)/inverter_gone.v
	! $(VIEWS_CHECK_RUN) --only netlist --netlist $(VIEWS_BAD)/inverter_gone.v --out $(VIEWS_BAD)/netlist \
	    > $(VIEWS_BAD)/netlist.log 2>&1
	grep -q 'INVx1_ASAP7_75t_.: .* in the netlist' $(VIEWS_BAD)/netlist.log
	$(CHECKS_CASES)/views_bad.py sdc $(CHECKS_VIEWS)/braeburn_llr_func.sdc $(VIEWS_BAD)/reference_gone_func.sdc
	! $(VIEWS_CHECK_RUN) --only sdc --corners SS --modes func --sdc '$(VIEWS_BAD)/reference_gone_{mode}.sdc' \
	    --out $(VIEWS_BAD)/sdc > $(VIEWS_BAD)/sdc.log 2>&1
	grep -q 'func SS: reading the hand-off SDC' $(VIEWS_BAD)/sdc.log
	! $(VIEWS_CHECK_RUN) --views $(VIEWS_BAD)/missing --out $(VIEWS_BAD)/missing > $(VIEWS_BAD)/missing.log 2>&1
	test $$(grep -c 'could not run' $(VIEWS_BAD)/missing.log) -eq 4
	@grep -h 'FAULT' $(VIEWS_BAD)/*.log | cut -c1-150 | sort -u | head -20
	@echo "views-selftest: every bad view failed as it must"

# ---------------------------------------------------- database checksum --
DB_CHECKSUM_ODB  ?= $(CHECKS_ODB)
DB_CHECKSUM_NAME  = $(basename $(notdir $(DB_CHECKSUM_ODB)))
DB_CHECKSUM_BAD   = $(CHECKS_BAD)/db_checksum

db-checksum:
	$(CHECKS_SCRIPTS)/db_checksum $(DB_CHECKSUM_ODB) --out $(CHECKS_OUT)/db_checksum

# The checksum must change when one cell moves by a site, and the script
# must fail on a missing database.
db-checksum-selftest:
	@rm -rf $(DB_CHECKSUM_BAD) && mkdir -p $(DB_CHECKSUM_BAD)
	$(CHECKS_SCRIPTS)/db_checksum $(DB_CHECKSUM_ODB) --out $(DB_CHECKSUM_BAD)/good
	CASE_IN=$(DB_CHECKSUM_ODB) CASE_OUT=$(DB_CHECKSUM_BAD)/moved.odb \
	openroad -no_init -no_splash -exit $(CHECKS_CASES)/db_moved_cell.tcl > $(DB_CHECKSUM_BAD)/moved_case.log 2>&1
	$(CHECKS_SCRIPTS)/db_checksum $(DB_CHECKSUM_BAD)/moved.odb --out $(DB_CHECKSUM_BAD)/moved
	@good=$$(cut -d' ' -f1 $(DB_CHECKSUM_BAD)/good/$(DB_CHECKSUM_NAME).sha256); \
	 moved=$$(cut -d' ' -f1 $(DB_CHECKSUM_BAD)/moved/moved.sha256); \
	 test -n "$$good" && test -n "$$moved" && test "$$good" != "$$moved" \
	 || { echo "db-checksum-selftest: FAIL, the moved cell left the checksum at $$good"; exit 1; }
	! $(CHECKS_SCRIPTS)/db_checksum $(DB_CHECKSUM_BAD)/missing.odb --out $(DB_CHECKSUM_BAD)/missing \
	    > $(DB_CHECKSUM_BAD)/missing.log 2>&1
	grep -q 'FAIL (cannot read' $(DB_CHECKSUM_BAD)/missing.log
	@echo "db-checksum-selftest: the moved cell changed the checksum, and a missing database failed"
