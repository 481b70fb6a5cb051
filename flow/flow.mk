# ============================================================================
# flow.mk : braeburn_llr synthesis, floorplan and placement
# ============================================================================

FLOW_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR   := $(abspath $(FLOW_DIR)/..)
FLOW_HOME     ?= /opt/orfs/flow
PYTHON_EXE    ?= python3
FLOW_BUILD    ?= $(PROJECT_DIR)/build/flow

# RTL files in design.json's order, else every file of rtl/.
FLOW_RTL      ?= $(if $(wildcard $(PROJECT_DIR)/design.json),$(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)),$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))

FLOW_PLATFORM := $(FLOW_BUILD)/platform/asap7
FLOW_STAMPS   := $(FLOW_BUILD)/stamps
FLOW_SYNTH    := $(FLOW_BUILD)/synth
FLOW_NETLIST  := $(FLOW_SYNTH)/braeburn_llr.v
FLOW_RESULTS  := $(FLOW_BUILD)/results/asap7/braeburn_llr/base
FLOW_REPORTS  := $(FLOW_BUILD)/reports/asap7/braeburn_llr/base
FLOW_LOGS     := $(FLOW_BUILD)/logs/asap7/braeburn_llr/base
FLOW_SDC      := $(PROJECT_DIR)/constraints/func.sdc
FLOW_IMPL_SDC := $(PROJECT_DIR)/constraints/flow.sdc

# ------------------------------------------------------------ settings --
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*
FLOW_PERIOD_PS := 1250
# Synthesis gates a register group of at least this many flops. The CSR's
# groups (20 and 33 flops) stay ungated: nested behind the AXI clock gate
# they formed a second level that the tree builder balanced 150 ps apart
# from the other axi_clk registers, for little power at half rate.
FLOW_GATE_MIN_FLOPS := 48
FLOW_LIBS = $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LR]VT_SS_nldm_2*.lib*) \
            $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x128.lib \
            $(FLOW_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
FLOW_DFF_LIBS = $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Every stage runs on the thread count pinned in config.mk, since the
# placer, the router and repair give other results on another count.
FLOW_THREADS ?= $(shell awk '$$1 == "export" && $$2 == "NUM_CORES" {print $$4}' $(FLOW_DIR)/config.mk)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_BUILD) \
       FLOW_BUILD=$(FLOW_BUILD) PROJECT_DIR=$(PROJECT_DIR) FLOW_NETLIST=$(FLOW_NETLIST) \
       NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# From the clock tree on, repair may use the kit's hold buffers HB1xp67 to
# HB4xp67, which the stock list bars with every other *xp* cell. They give
# about 2.5 times the delay of a BUFx2 for 1.4 times its area at FF, so
# hold repair needs fewer cells. The other *xp* and *x1p* cells stay barred
# as in the platform's list, which gives no reason; they are listed by name.
FLOW_ROUTE_DONT_USE = $(shell zcat -f $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib* \
                        | sed -n 's/^ *cell (\(.*\)_ASAP7_75t_R).*/\1/p' | grep -E 'x1p|xp' | grep -v '^HB' \
                        | sort -u | sed 's/$$/_ASAP7*/') $(filter-out *x1p*_ASAP7* *xp*_ASAP7*,$(FLOW_DONT_USE))
ORFS_ROUTE = $(ORFS) DONT_USE_CELLS='$(FLOW_ROUTE_DONT_USE)'

# A stamp holds the checksum of a stage's inputs and is rewritten only when
# that changes, so a stage reruns on new content and never on a new date.
# Paths stay out of the checksum, so that a checkout elsewhere reuses it.
define flow_stamp
	@mkdir -p $(dir $@)
	@{ md5sum $(1) | cut -d' ' -f1; echo '$(subst $(PROJECT_DIR)/,,$(2))'; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: flow-platform synth floorplan place cts grt route eco trim sinks final gds views final-picture layout-picture grt-picture place-report place-congestion flow-checks flow-selftest vt-selftest flow-ci flow-clean FORCE
FORCE:

# ------------------------------------------------------------ platform --
$(FLOW_STAMPS)/platform.hash: FORCE
	$(call flow_stamp,$(FLOW_DIR)/techsetup.tcl,$(FLOW_HOME))

$(FLOW_PLATFORM)/VIEWS: $(FLOW_STAMPS)/platform.hash
	tclsh $(FLOW_DIR)/techsetup.tcl $(FLOW_HOME)/platforms/asap7 $(FLOW_PLATFORM)

flow-platform: $(FLOW_PLATFORM)/VIEWS

# ----------------------------------------------------------- synthesis --
# Yosys runs in the checkout on relative paths of the sources and the
# libraries. With the libraries under two folders of other path lengths,
# the mapping gave two netlists that differed in 1,954 lines of u_csr net
# names, and placement then takes another course.
$(FLOW_STAMPS)/synth.hash: $(FLOW_PLATFORM)/VIEWS FORCE
	$(call flow_stamp,$(FLOW_RTL) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/icg_unused.v $(FLOW_PLATFORM)/VIEWS,$(FLOW_RTL) $(FLOW_DONT_USE) $(FLOW_PERIOD_PS) $(FLOW_GATE_MIN_FLOPS))

SYNTH_ENV = TMPDIR=/tmp SYNTH_TOP=braeburn_llr SYNTH_OUT_DIR=$(FLOW_SYNTH) SYNTH_FILES='$(FLOW_RTL:$(PROJECT_DIR)/%=%)' \
            SYNTH_LIBS='$(FLOW_LIBS:$(PROJECT_DIR)/%=%)' SYNTH_DFF_LIBS='$(FLOW_DFF_LIBS:$(PROJECT_DIR)/%=%)' \
            SYNTH_DONT_USE='$(FLOW_DONT_USE)' \
            SYNTH_PERIOD_PS=$(FLOW_PERIOD_PS) SYNTH_GATE_MIN_FLOPS=$(FLOW_GATE_MIN_FLOPS) FLOW_HOME=$(FLOW_HOME)

$(FLOW_NETLIST): $(FLOW_STAMPS)/synth.hash
	@mkdir -p $(FLOW_SYNTH)
	cd $(PROJECT_DIR) && $(SYNTH_ENV) SYNTH_STEP=elaborate yosys -c flow/synth.tcl > $(FLOW_SYNTH)/synth_elaborate.log 2>&1 \
	    || { tail -20 $(FLOW_SYNTH)/synth_elaborate.log; rm -f $@; exit 1; }
	cd $(PROJECT_DIR) && $(SYNTH_ENV) SYNTH_STEP=map yosys -c flow/synth.tcl > $(FLOW_SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(FLOW_SYNTH)/synth.log; rm -f $@; exit 1; }
	$(PROJECT_DIR)/scripts/slvt_check $@ > $(FLOW_SYNTH)/vt_mix.txt || { cat $(FLOW_SYNTH)/vt_mix.txt; rm -f $@; exit 1; }
	cat $(FLOW_SYNTH)/vt_mix.txt

synth: $(FLOW_NETLIST)

# ----------------------------------------------------------- floorplan --
FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_IMPL_SDC) $(FLOW_DIR)/config.mk $(FLOW_DIR)/pins.tcl \
                   $(FLOW_DIR)/macros.tcl $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/scan_replace.tcl

$(FLOW_STAMPS)/floorplan.hash: $(FLOW_NETLIST) FORCE
	$(call flow_stamp,$(FLOORPLAN_INPUTS),$(FLOW_DONT_USE))

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.hash
	@mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	echo 'source $(FLOW_IMPL_SDC)' > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(PROJECT_DIR)/scripts/slvt_check $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/2_*.odb > $(FLOW_REPORTS)/2_vt_mix.txt \
	    || { cat $(FLOW_REPORTS)/2_vt_mix.txt; rm -f $@; exit 1; }

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# ----------------------------------------------------------- placement --
PLACE_INPUTS = $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_DIR)/config.mk $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/gate_split.tcl \
               $(FLOW_DIR)/static_nets.tcl $(FLOW_DIR)/spares.tcl \
               $(FLOW_DIR)/place_connect.tcl

$(FLOW_STAMPS)/place.hash: $(FLOW_RESULTS)/2_floorplan.odb FORCE
	$(call flow_stamp,$(PLACE_INPUTS),$(FLOW_DONT_USE) $(FLOW_THREADS))

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.hash
	$(ORFS) do-place
	$(PROJECT_DIR)/scripts/slvt_check $(FLOW_RESULTS)/3_*.odb > $(FLOW_REPORTS)/3_vt_mix.txt \
	    || { cat $(FLOW_REPORTS)/3_vt_mix.txt; rm -f $@; exit 1; }

place: $(FLOW_RESULTS)/3_place.odb

# ---------------------------------------------------------- clock tree --
CTS_INPUTS = $(FLOW_RESULTS)/3_place.odb $(FLOW_DIR)/config.mk $(FLOW_DIR)/config_route.mk $(FLOW_DIR)/cts_prepare.tcl \
             $(FLOW_DIR)/cts_finish.tcl $(FLOW_DIR)/clock_balance.tcl \
             $(FLOW_IMPL_SDC) $(FLOW_SDC)

$(FLOW_STAMPS)/cts.hash: $(FLOW_RESULTS)/3_place.odb FORCE
	$(call flow_stamp,$(CTS_INPUTS),$(FLOW_ROUTE_DONT_USE) $(FLOW_THREADS))

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.hash
	$(ORFS_ROUTE) do-cts
	$(PROJECT_DIR)/scripts/slvt_check $@ > $(FLOW_REPORTS)/4_vt_mix.txt \
	    || { cat $(FLOW_REPORTS)/4_vt_mix.txt; rm -f $@; exit 1; }

cts: $(FLOW_RESULTS)/4_cts.odb

# -------------------------------------------------------- global route --
# Global route repairs slew, load and setup, but not hold. Its first route
# gives some clock nets long detours that later incremental routes take
# back: on pass-8's tree one transmit ingress branch read 180 ps late at FF
# after the first route, its 744 hold misses (worst -111 ps) drew hold
# delay onto the flit inputs, and on the routed block the same registers
# were 50 ps early, with 196 ps of hold slack at FF and setup 104 ps short
# at SS. Hold is repaired after the tree on the tree's own estimate
# (cts_finish.tcl) and after routing on extracted parasitics (eco.tcl);
# the margin below keeps the global-route repair off it.
GRT_HOLD_MARGIN := -1000

$(FLOW_STAMPS)/grt.hash: $(FLOW_RESULTS)/4_cts.odb FORCE
	$(call flow_stamp,$(FLOW_RESULTS)/4_cts.odb $(FLOW_DIR)/config.mk $(FLOW_DIR)/config_route.mk,$(FLOW_ROUTE_DONT_USE) $(FLOW_THREADS) $(GRT_HOLD_MARGIN))

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/grt.hash
	$(ORFS_ROUTE) HOLD_SLACK_MARGIN=$(GRT_HOLD_MARGIN) do-grt

grt: $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_BUILD)/congestion.png: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_DIR)/congestion_picture.py
	$(PYTHON_EXE) $(FLOW_DIR)/congestion_picture.py $(FLOW_RESULTS)/route.guide $@ | tee $(FLOW_REPORTS)/congestion_picture.txt

grt-picture: $(FLOW_BUILD)/congestion.png

# ---------------------------------------------- detailed route and fill --
$(FLOW_STAMPS)/route.hash: $(FLOW_RESULTS)/5_1_grt.odb FORCE
	$(call flow_stamp,$(FLOW_RESULTS)/5_1_grt.odb $(FLOW_DIR)/config.mk $(FLOW_DIR)/config_route.mk,$(FLOW_ROUTE_DONT_USE) $(FLOW_THREADS))

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_STAMPS)/route.hash
	$(ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route.sdc

route: $(FLOW_RESULTS)/5_3_fillcell.odb

# -------------------------------------------------- routed-database ECO --
# Slew, load and hold repair on the routed database's extracted parasitics
# at SS and FF, then routing of the touched nets only (eco.tcl). Each
# extraction runs in a session of its own (eco_extract.tcl), which also
# lists the worst paths before and after. The result is 5_4_eco.odb.
ECO_INPUTS  = $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_split.tcl $(FLOW_DIR)/eco_balance.tcl \
              $(FLOW_DIR)/eco_extract.tcl \
              $(FLOW_DIR)/eco_corners.tcl $(FLOW_IMPL_SDC) $(FLOW_SDC)
ECO_HOLD_MARGIN := 5
# A clock net whose sinks see more than this slew at SS is split first
# (eco_split.tcl); sign-off allows 60 ps at TT.
ECO_SPLIT_SLEW_PS := 60
# Clock nets whose sinks all end more than the skew target less the guard
# before the latest sink at SS get one buffer ahead (eco_balance.tcl).
ECO_BALANCE_SKEW_PS  := 62.5
ECO_BALANCE_GUARD_PS := 5
ECO_BALANCE_CELL     := BUFx4_ASAP7_75t_L
ECO_SLEW_MARGIN := 20
ECO_CAP_MARGIN  := 10
ECO_FILL_CELLS  := $(foreach vt,L R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                   $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))
ECO_ENV = ECO_PLATFORM=$(FLOW_PLATFORM) ECO_SDC=$(FLOW_IMPL_SDC) ECO_REPORTS=$(FLOW_REPORTS) ECO_SPLIT_SLEW_PS=$(ECO_SPLIT_SLEW_PS) \
          ECO_BALANCE_SKEW_PS=$(ECO_BALANCE_SKEW_PS) ECO_BALANCE_GUARD_PS=$(ECO_BALANCE_GUARD_PS) ECO_BALANCE_CELL=$(ECO_BALANCE_CELL) \
          ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
          ECO_FILL_CELLS='$(ECO_FILL_CELLS)'
# Pins that a try of the ECO route found without an access point (DRT-1231).
ECO_BLOCKED  = $(FLOW_RESULTS)/5_4_eco_blocked_pins.txt
ECO_OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

$(FLOW_STAMPS)/eco.hash: $(FLOW_RESULTS)/5_3_fillcell.odb FORCE
	$(call flow_stamp,$(ECO_INPUTS),$(ECO_HOLD_MARGIN) $(ECO_SPLIT_SLEW_PS) $(ECO_BALANCE_SKEW_PS) $(ECO_BALANCE_GUARD_PS) $(ECO_BALANCE_CELL) \
	  $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN) $(ECO_FILL_CELLS) $(FLOW_THREADS))

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_STAMPS)/eco.hash
	rm -f $@
	cd $(FLOW_BUILD) && $(ECO_ENV) ECO_ODB=$(FLOW_RESULTS)/5_3_fillcell.odb ECO_SPEF=$(FLOW_RESULTS)/5_4_eco_in.spef \
	ECO_REPORT=$(FLOW_REPORTS)/5_4_eco_before.txt $(ECO_OPENROAD) $(FLOW_DIR)/eco_extract.tcl > $(FLOW_LOGS)/5_4_eco_extract.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/5_4_eco_extract.log; exit 1; }
	cd $(FLOW_BUILD) && $(ECO_ENV) ECO_ODB=$(FLOW_RESULTS)/5_3_fillcell.odb ECO_SPEF=$(FLOW_RESULTS)/5_4_eco_in.spef \
	ECO_OUT=$(FLOW_RESULTS)/5_4_split.odb $(ECO_OPENROAD) $(FLOW_DIR)/eco_split.tcl > $(FLOW_LOGS)/5_4_split.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/5_4_split.log; exit 1; }
	grep 'FLW-099[89]' $(FLOW_LOGS)/5_4_split.log
	cd $(FLOW_BUILD) && $(ECO_ENV) ECO_ODB=$(FLOW_RESULTS)/5_4_split.odb ECO_SPEF=$(FLOW_RESULTS)/5_4_split.spef \
	$(ECO_OPENROAD) $(FLOW_DIR)/eco_extract.tcl > $(FLOW_LOGS)/5_4_split_extract.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/5_4_split_extract.log; exit 1; }
	cd $(FLOW_BUILD) && $(ECO_ENV) ECO_ODB=$(FLOW_RESULTS)/5_4_split.odb ECO_SPEF=$(FLOW_RESULTS)/5_4_split.spef \
	ECO_OUT=$(FLOW_RESULTS)/5_4_balance.odb $(ECO_OPENROAD) $(FLOW_DIR)/eco_balance.tcl > $(FLOW_LOGS)/5_4_balance.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/5_4_balance.log; exit 1; }
	grep 'FLW-102[678]' $(FLOW_LOGS)/5_4_balance.log
	cd $(FLOW_BUILD) && $(ECO_ENV) ECO_ODB=$(FLOW_RESULTS)/5_4_balance.odb ECO_SPEF=$(FLOW_RESULTS)/5_4_balance.spef \
	$(ECO_OPENROAD) $(FLOW_DIR)/eco_extract.tcl > $(FLOW_LOGS)/5_4_balance_extract.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/5_4_balance_extract.log; exit 1; }
	rm -f $(ECO_BLOCKED)
	cd $(FLOW_BUILD) && for try in 1 2 3 4; do \
	  $(ECO_ENV) ECO_ODB=$(FLOW_RESULTS)/5_4_balance.odb ECO_SPEF=$(FLOW_RESULTS)/5_4_balance.spef \
	  ECO_BLOCKED_PINS=$(ECO_BLOCKED) ECO_OUT=$(FLOW_RESULTS)/5_4_eco.odb \
	  $(ECO_OPENROAD) $(FLOW_DIR)/eco.tcl > $(FLOW_LOGS)/5_4_eco.log 2>&1 && break; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(FLOW_LOGS)/5_4_eco.log); \
	  if [ -z "$$pin" ] || [ $$try = 4 ] || { [ -f $(ECO_BLOCKED) ] && grep -qxF "$$pin" $(ECO_BLOCKED); }; then \
	    tail -20 $(FLOW_LOGS)/5_4_eco.log; exit 1; \
	  fi; \
	  cp $(FLOW_LOGS)/5_4_eco.log $(FLOW_LOGS)/5_4_eco_try$$try.log; \
	  printf '%s\n' "$$pin" >> $(ECO_BLOCKED); \
	  echo "flow: ECO try $$try stopped at $$pin without an access point; its net is routed again"; \
	done
	cd $(FLOW_BUILD) && $(ECO_ENV) ECO_ODB=$(FLOW_RESULTS)/5_4_eco.odb ECO_SPEF=$(FLOW_RESULTS)/5_4_eco_out.spef \
	ECO_REPORT=$(FLOW_REPORTS)/5_4_eco_after.txt $(ECO_OPENROAD) $(FLOW_DIR)/eco_extract.tcl > $(FLOW_LOGS)/5_4_eco_check.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/5_4_eco_check.log; rm -f $@; exit 1; }

# ------------------------------------------------------------ hold trim --
# Hold cells are removed or sized down where every corner keeps the hold
# margin (hold_trim.tcl), since repair adds delay in steps of a whole
# HB4xp67. Only the nets of changed cells are routed again. The trim
# judges on placement estimates of the nets it changes, and after routing
# one flit input of trial eco-5 read -1.0 ps at FF where the trim had
# estimated 8.7 ps (sign-off: -0.6 ps). A touch-up on the extracted trim
# then repairs any endpoint under 2 ps with HB1xp67 alone (eco.tcl).
TOUCH_HOLD_MARGIN := 2
TOUCH_HOLD_CELL   := HB1xp67_ASAP7_75t_R
TRIM_INPUTS = $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_DIR)/hold_trim.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_extract.tcl \
              $(FLOW_DIR)/eco_corners.tcl $(FLOW_IMPL_SDC) $(FLOW_SDC)

$(FLOW_STAMPS)/trim.hash: $(FLOW_RESULTS)/5_4_eco.odb FORCE
	$(call flow_stamp,$(TRIM_INPUTS),$(ECO_HOLD_MARGIN) $(TOUCH_HOLD_MARGIN) $(TOUCH_HOLD_CELL) $(ECO_FILL_CELLS) $(FLOW_THREADS))

$(FLOW_RESULTS)/5_4_touch.odb: $(FLOW_STAMPS)/trim.hash
	rm -f $@
	cd $(FLOW_BUILD) && $(ECO_ENV) ECO_ODB=$(FLOW_RESULTS)/5_4_eco.odb ECO_SPEF=$(FLOW_RESULTS)/5_4_eco_out.spef \
	ECO_OUT=$(FLOW_RESULTS)/5_4_trim.odb $(ECO_OPENROAD) $(FLOW_DIR)/hold_trim.tcl > $(FLOW_LOGS)/5_4_trim.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/5_4_trim.log; exit 1; }
	cd $(FLOW_BUILD) && $(ECO_ENV) ECO_ODB=$(FLOW_RESULTS)/5_4_trim.odb ECO_SPEF=$(FLOW_RESULTS)/5_4_trim.spef \
	ECO_REPORT=$(FLOW_REPORTS)/5_4_trim_after.txt $(ECO_OPENROAD) $(FLOW_DIR)/eco_extract.tcl > $(FLOW_LOGS)/5_4_trim_check.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/5_4_trim_check.log; exit 1; }
	cd $(FLOW_BUILD) && $(ECO_ENV) ECO_HOLD_MARGIN=$(TOUCH_HOLD_MARGIN) ECO_HOLD_CELL=$(TOUCH_HOLD_CELL) \
	ECO_ODB=$(FLOW_RESULTS)/5_4_trim.odb ECO_SPEF=$(FLOW_RESULTS)/5_4_trim.spef ECO_OUT=$@ \
	$(ECO_OPENROAD) $(FLOW_DIR)/eco.tcl > $(FLOW_LOGS)/5_4_touch.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/5_4_touch.log; rm -f $@; exit 1; }
	cd $(FLOW_BUILD) && $(ECO_ENV) ECO_ODB=$(FLOW_RESULTS)/5_4_touch.odb ECO_SPEF=$(FLOW_RESULTS)/5_4_touch.spef \
	ECO_REPORT=$(FLOW_REPORTS)/5_4_touch_after.txt $(ECO_OPENROAD) $(FLOW_DIR)/eco_extract.tcl > $(FLOW_LOGS)/5_4_touch_check.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/5_4_touch_check.log; rm -f $@; exit 1; }

# ------------------------------------------------------- early sinks --
# Registers that the tree hung on an upper clock net beside its leaf
# buffers, and that arrive too early for the skew target, move to the
# nearest late enough leaf of that net (eco_sinks.tcl).
SINKS_INPUTS = $(FLOW_RESULTS)/5_4_touch.odb $(FLOW_DIR)/eco_sinks.tcl $(FLOW_DIR)/eco_extract.tcl $(FLOW_IMPL_SDC) $(FLOW_SDC)

$(FLOW_STAMPS)/sinks.hash: $(FLOW_RESULTS)/5_4_touch.odb FORCE
	$(call flow_stamp,$(SINKS_INPUTS),$(ECO_BALANCE_SKEW_PS) $(ECO_BALANCE_GUARD_PS) $(ECO_FILL_CELLS) $(FLOW_THREADS))

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/sinks.hash
	rm -f $@
	cd $(FLOW_BUILD) && $(ECO_ENV) ECO_ODB=$(FLOW_RESULTS)/5_4_touch.odb ECO_SPEF=$(FLOW_RESULTS)/5_4_touch.spef \
	ECO_OUT=$(FLOW_RESULTS)/5_4_sinks.odb $(ECO_OPENROAD) $(FLOW_DIR)/eco_sinks.tcl > $(FLOW_LOGS)/5_4_sinks.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/5_4_sinks.log; exit 1; }
	grep 'FLW-104[134]' $(FLOW_LOGS)/5_4_sinks.log
	cd $(FLOW_BUILD) && $(ECO_ENV) ECO_ODB=$(FLOW_RESULTS)/5_4_sinks.odb ECO_SPEF=$(FLOW_RESULTS)/5_4_sinks.spef \
	ECO_REPORT=$(FLOW_REPORTS)/5_4_sinks_after.txt $(ECO_OPENROAD) $(FLOW_DIR)/eco_extract.tcl > $(FLOW_LOGS)/5_4_sinks_check.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/5_4_sinks_check.log; exit 1; }
	$(PROJECT_DIR)/scripts/slvt_check $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_4_trim.odb $(FLOW_RESULTS)/5_4_touch.odb \
	    $(FLOW_RESULTS)/5_4_sinks.odb > $(FLOW_REPORTS)/5_vt_mix.txt || { cat $(FLOW_REPORTS)/5_vt_mix.txt; exit 1; }
	cp $(FLOW_RESULTS)/5_4_sinks.odb $@

eco: $(FLOW_RESULTS)/5_4_eco.odb
trim: $(FLOW_RESULTS)/5_4_touch.odb
sinks: $(FLOW_RESULTS)/5_route.odb

# ------------------------------------------------------- final database --
$(FLOW_STAMPS)/final.hash: $(FLOW_RESULTS)/5_route.odb FORCE
	$(call flow_stamp,$(FLOW_RESULTS)/5_route.odb $(FLOW_DIR)/config.mk $(FLOW_DIR)/config_route.mk $(FLOW_DIR)/final_prepare.tcl,$(FLOW_ROUTE_DONT_USE) $(FLOW_THREADS))

$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/final.hash
	$(ORFS_ROUTE) do-finish
	$(PROJECT_DIR)/scripts/slvt_check $@ $(FLOW_RESULTS)/6_final.v > $(FLOW_REPORTS)/6_vt_mix.txt \
	    || { cat $(FLOW_REPORTS)/6_vt_mix.txt; rm -f $@; exit 1; }

final: $(FLOW_RESULTS)/6_final.odb

# ------------------------------------------------------------------ GDS --
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS_ROUTE) do-gds

gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_BUILD)/final.png: $(FLOW_RESULTS)/6_final.gds $(FLOW_DIR)/gds_picture.py
	$(PYTHON_EXE) $(FLOW_DIR)/gds_picture.py $< $(FLOW_PLATFORM)/KLayout/asap7.lyp $@

final-picture: $(FLOW_BUILD)/final.png

# Macros, rows, cell density and spare groups, without the M8 and M9 grid.
$(FLOW_REPORTS)/layout_outlines.txt: $(FLOW_RESULTS)/6_final.odb $(FLOW_DIR)/layout_export.tcl
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	LAYOUT_ODB=$< LAYOUT_OUT=$@ openroad -no_init -no_splash -exit $(FLOW_DIR)/layout_export.tcl \
	    > $(FLOW_LOGS)/layout_export.log 2>&1 || { tail -20 $(FLOW_LOGS)/layout_export.log; rm -f $@; exit 1; }

$(FLOW_BUILD)/layout.png: $(FLOW_REPORTS)/layout_outlines.txt $(FLOW_DIR)/layout_picture.py $(FLOW_DIR)/place_picture.py
	$(PYTHON_EXE) $(FLOW_DIR)/layout_picture.py $< $@

layout-picture: $(FLOW_BUILD)/layout.png

# ---------------------------------------------------------- hand-off views --
# The views stage first writes the checksum of the final database's
# canonical dump (6_final.sha256), which a metal-only change must match
# on its rebuilt base (specification, section 9.5). Each corner's
# session extracts that corner's parasitics and writes its timing model,
# and the TT session also the abstract (views.tcl). Each
# mode's constraints are written so that they read without sign-off's SDC
# procedures, in a session with all three corners (views_sdc.tcl). The
# GDS goes out as built, so its note is the checksum list beside it.
FLOW_VIEWS     := $(FLOW_BUILD)/views
VIEW_THREADS   ?= 4
VIEW_SDC_func  := constraints/func.sdc constraints/func_scan.sdc
VIEW_SDC_shift := constraints/shift.sdc
VIEW_ENV = VIEW_RESULTS=$(FLOW_RESULTS) VIEW_OUT=$(FLOW_VIEWS) VIEW_LOGS=$(FLOW_LOGS) \
           VIEW_PLATFORM=$(FLOW_PLATFORM) VIEW_PROJECT=$(PROJECT_DIR)
VIEW_OPENROAD = openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit
VIEW_INPUTS = $(FLOW_RESULTS)/6_final.gds $(FLOW_DIR)/views.tcl $(FLOW_DIR)/views_sdc.tcl $(FLOW_DIR)/views_libs.tcl \
              $(addprefix $(PROJECT_DIR)/,$(VIEW_SDC_func) $(VIEW_SDC_shift))

$(FLOW_VIEWS)/braeburn_llr.lef: $(VIEW_INPUTS) $(PROJECT_DIR)/scripts/db_checksum $(PROJECT_DIR)/scripts/db_checksum.py
	@mkdir -p $(FLOW_VIEWS) $(FLOW_LOGS)
	$(PROJECT_DIR)/scripts/db_checksum $(FLOW_RESULTS)/6_final.odb --out $(FLOW_VIEWS)
	for corner in SS TT FF; do \
	  $(VIEW_ENV) VIEW_CORNER=$$corner VIEW_SDC=$(FLOW_SDC) $(VIEW_OPENROAD) $(FLOW_DIR)/views.tcl \
	    > $(FLOW_LOGS)/7_views_$$corner.log 2>&1 || { tail -20 $(FLOW_LOGS)/7_views_$$corner.log; exit 1; }; \
	done
	$(foreach mode,func shift,$(VIEW_ENV) VIEW_MODE=$(mode) VIEW_SDC='$(VIEW_SDC_$(mode))' $(VIEW_OPENROAD) \
	  $(FLOW_DIR)/views_sdc.tcl > $(FLOW_LOGS)/7_views_sdc_$(mode).log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/7_views_sdc_$(mode).log; exit 1; };)
	{ echo '// Generated by the views stage of flow/flow.mk: 6_final.v, the final netlist without'; \
	  echo '// physical-only cells (fill, decap, taps).'; cat $(FLOW_RESULTS)/6_final.v; } > $(FLOW_VIEWS)/braeburn_llr.v
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_VIEWS)/braeburn_llr.gds
	cd $(FLOW_VIEWS) && { \
	  echo '# Generated by the views stage of flow/flow.mk. braeburn_llr.gds is 6_final.gds byte for byte,'; \
	  echo '# with empty cells for the memories as the kit ships them; the other views say what wrote them.'; \
	  md5sum braeburn_llr.gds braeburn_llr.lef braeburn_llr_SS.lib braeburn_llr_TT.lib braeburn_llr_FF.lib \
	         braeburn_llr.v braeburn_llr_SS.spef braeburn_llr_TT.spef braeburn_llr_FF.spef \
	         braeburn_llr_func.sdc braeburn_llr_shift.sdc; \
	} > braeburn_llr_views.md5

views: $(FLOW_VIEWS)/braeburn_llr.lef

# ------------------------------------------------------------- reports --
$(FLOW_REPORTS)/place_summary.txt: $(FLOW_RESULTS)/3_place.odb $(FLOW_DIR)/place_report.tcl
	cd $(FLOW_BUILD) && FLOW_ODB=$< FLOW_SDC=$(FLOW_SDC) FLOW_PLATFORM=$(FLOW_PLATFORM) \
	FLOW_REPORT=$@ FLOW_OUTLINES=$(FLOW_REPORTS)/place_outlines.txt \
	openroad -no_init -no_splash -threads 4 -exit $(FLOW_DIR)/place_report.tcl > $(FLOW_LOGS)/place_report.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/place_report.log; rm -f $@; exit 1; }
	$(PYTHON_EXE) $(FLOW_DIR)/place_picture.py $(FLOW_REPORTS)/place_outlines.txt $(FLOW_BUILD)/place.png >> $@
	cat $@

place-report: $(FLOW_REPORTS)/place_summary.txt

# Trial global route for the congestion map; not a stage of the flow.
place-congestion: $(FLOW_RESULTS)/3_place.odb
	cd $(FLOW_BUILD) && FLOW_ODB=$< FLOW_SDC=$(FLOW_SDC) FLOW_PLATFORM=$(FLOW_PLATFORM) \
	FLOW_CONGESTION=$(FLOW_REPORTS)/place_congestion.rpt \
	openroad -no_init -no_splash -threads 8 -exit $(FLOW_DIR)/congestion.tcl > $(FLOW_LOGS)/place_congestion.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/place_congestion.log; exit 1; }
	sed -n '/Final congestion report/,/^Total/p' $(FLOW_LOGS)/place_congestion.log
	grep -E 'GRT-0096|^(worst slack|tns)' $(FLOW_LOGS)/place_congestion.log

# -------------------------------------------------------------- checks --
# The gate fails on a database that its session finds broken and on any
# warning while the SDC is read. signoff's early run then judges the SDC.
FLOW_SIGNOFF ?= $(PROJECT_DIR)/signoff/braeburn_llr.toml

flow-checks: $(FLOW_RESULTS)/3_place.odb
	$(PROJECT_DIR)/scripts/floorplan_check $< $(FLOW_DIR)/config.mk
	$(PROJECT_DIR)/scripts/spare_check $< --out $(FLOW_BUILD)/checks/spare_check
	cd $(FLOW_BUILD) && FLOW_ODB=$< FLOW_SDC=$(FLOW_SDC) FLOW_PLATFORM=$(FLOW_PLATFORM) \
	openroad -no_init -no_splash -threads 4 -exit $(FLOW_DIR)/gates.tcl > $(FLOW_REPORTS)/gates.log 2>&1 \
	    || { grep 'gates:' $(FLOW_REPORTS)/gates.log | cut -c1-600; exit 1; }
	@sed -n '/gates: reading/,/gates: sdc read/p' $(FLOW_REPORTS)/gates.log | grep -i 'warning\|error' \
	    && { echo "flow-checks: FAIL, the SDC does not read clean"; exit 1; } || true
	@grep 'gates: timing, supply and placement clean' $(FLOW_REPORTS)/gates.log
	cd $(PROJECT_DIR) && signoff run $(FLOW_SIGNOFF) --early $<
	@echo "flow-checks: PASS"

# Each own check must fail on its bad case.
flow-selftest: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(FLOW_BUILD)/cases
	! $(PROJECT_DIR)/scripts/slvt_check $(PROJECT_DIR)/tests/cases/slvt_cell.v
	CASE_IN=$< CASE_OUT=$(FLOW_BUILD)/cases/floorplan_bad.odb \
	openroad -no_init -no_splash -exit $(PROJECT_DIR)/tests/cases/floorplan_bad.tcl > $(FLOW_BUILD)/cases/floorplan_bad.log 2>&1
	! $(PROJECT_DIR)/scripts/floorplan_check $(FLOW_BUILD)/cases/floorplan_bad.odb $(FLOW_DIR)/config.mk > $(FLOW_BUILD)/cases/floorplan_bad.out
	grep -q 'chain 2 does not reach scan_out' $(FLOW_BUILD)/cases/floorplan_bad.out
	grep -q 'is MY, not R0' $(FLOW_BUILD)/cases/floorplan_bad.out
	grep -q 'is not 2:1 with its long edge south' $(FLOW_BUILD)/cases/floorplan_bad.out
	! $(PROJECT_DIR)/scripts/floorplan_check $< $(PROJECT_DIR)/tests/cases/clock_layers_bad.mk > $(FLOW_BUILD)/cases/clock_layers_bad.out
	grep -q 'MIN_CLK_ROUTING_LAYER M4' $(FLOW_BUILD)/cases/clock_layers_bad.out
	CASE_IN=$< CASE_OUT=$(FLOW_BUILD)/cases/slvt_bad.odb FLOW_HOME=$(FLOW_HOME) \
	openroad -no_init -no_splash -exit $(PROJECT_DIR)/tests/cases/slvt_bad.tcl > $(FLOW_BUILD)/cases/slvt_bad.log 2>&1
	! $(PROJECT_DIR)/scripts/slvt_check $(FLOW_BUILD)/cases/slvt_bad.odb
	! $(PROJECT_DIR)/scripts/slvt_check $(FLOW_BUILD)/cases/missing.odb
	CASE_IN=$< CASE_OUT=$(FLOW_BUILD)/cases/gates_bad.odb \
	openroad -no_init -no_splash -exit $(PROJECT_DIR)/tests/cases/gates_bad.tcl > $(FLOW_BUILD)/cases/gates_bad.log 2>&1
	! FLOW_ODB=$(FLOW_BUILD)/cases/gates_bad.odb FLOW_SDC=$(FLOW_SDC) FLOW_PLATFORM=$(FLOW_PLATFORM) \
	openroad -no_init -no_splash -threads 4 -exit $(FLOW_DIR)/gates.tcl > $(FLOW_BUILD)/cases/gates_bad.out 2>&1
	grep -q 'register inputs untimed' $(FLOW_BUILD)/cases/gates_bad.out
	grep -q 'has no supply net' $(FLOW_BUILD)/cases/gates_bad.out
	$(MAKE) --no-print-directory spare-selftest CHECKS_ODB=$< CHECKS_PLACED=$< CHECKS_OUT=$(FLOW_BUILD)
	$(MAKE) --no-print-directory db-checksum-selftest DB_CHECKSUM_ODB=$< CHECKS_OUT=$(FLOW_BUILD)
	@echo "flow-selftest: every bad case failed as it must"

# The Vt check must fail on a netlist and on the final database with one
# SLVT cell each, and on a missing file, and write its report all the same.
VT_CASES := $(FLOW_BUILD)/cases/vt

vt-selftest: $(FLOW_RESULTS)/6_final.odb
	@rm -rf $(VT_CASES) && mkdir -p $(VT_CASES)
	! $(PROJECT_DIR)/scripts/slvt_check --report $(VT_CASES)/netlist.txt \
	    $(FLOW_NETLIST) $(PROJECT_DIR)/tests/cases/slvt_cell.v > $(VT_CASES)/netlist.log 2>&1
	grep -q '^slvt_cell.v .* FAIL (1 SLVT' $(VT_CASES)/netlist.txt
	CASE_IN=$< CASE_OUT=$(VT_CASES)/slvt_final.odb FLOW_HOME=$(FLOW_HOME) \
	openroad -no_init -no_splash -exit $(PROJECT_DIR)/tests/cases/slvt_bad.tcl > $(VT_CASES)/slvt_final_case.log 2>&1
	! $(PROJECT_DIR)/scripts/slvt_check --report $(VT_CASES)/database.txt --final $(VT_CASES)/slvt_final.odb \
	    $(FLOW_RESULTS)/6_final.v $(VT_CASES)/slvt_final.odb > $(VT_CASES)/database.log 2>&1
	grep -q '^final: slvt_final.odb .* FAIL (1 SLVT' $(VT_CASES)/database.txt
	! $(PROJECT_DIR)/scripts/slvt_check --report $(VT_CASES)/missing.txt \
	    $(FLOW_NETLIST) $(FLOW_RESULTS)/5_9_missing.odb > $(VT_CASES)/missing.log 2>&1
	grep -q '^5_9_missing.odb .* FAIL (no such file)' $(VT_CASES)/missing.txt
	@cat $(VT_CASES)/netlist.txt $(VT_CASES)/database.txt $(VT_CASES)/missing.txt | grep -E 'FAIL|final:'
	@echo "vt-selftest: the Vt check failed on each bad case"

flow-ci: flow-checks flow-selftest place-report

flow-clean:
	rm -rf $(FLOW_BUILD)/stamps $(FLOW_BUILD)/synth $(FLOW_BUILD)/results $(FLOW_BUILD)/logs \
	       $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects
