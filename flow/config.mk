# ============================================================================
# config.mk : ORFS settings for braeburn_llr
# ============================================================================

# FLOW_BUILD, PROJECT_DIR and FLOW_NETLIST come from flow/flow.mk.

# ------------------------------------------------------------- design --
export DESIGN_NAME          = braeburn_llr
export DESIGN_NICKNAME      = braeburn_llr
export PLATFORM             = asap7
export PLATFORM_DIR         = $(FLOW_BUILD)/platform/asap7
export ASAP7_USE_VT         = LVT RVT
export VERILOG_FILES        = $(FLOW_NETLIST)
export SDC_FILE             = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_IMPL_SDC        = $(PROJECT_DIR)/constraints/flow.sdc

# ------------------------------------------------------------- macros --
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                              $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                              $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY      = fake.*

# ------------------------------------------------------------ corners --
export CORNER               = WC
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------- floorplan --
# A margin of seven rows, and a core 2h + 3.78 um wide for a 2:1 die,
# which at 56% is an aspect ratio of 0.4920.
export CORE_UTILIZATION     = 56
export CORE_ASPECT_RATIO    = 0.4920
export CORE_MARGIN          = 1.89
export FOOTPRINT_TCL        = $(PROJECT_DIR)/flow/pins.tcl
export PRE_FLOORPLAN_TCL    = $(PROJECT_DIR)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL  = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export PDN_TCL              = $(PROJECT_DIR)/flow/pdn.tcl
export MAX_ROUTING_LAYER    = M7

# -------------------------------------------------------------- place --
export PLACE_DENSITY        = 0.64
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
# A clock gate over this many registers is split by location (gate_split.tcl).
export GATE_SPLIT_SINKS     = 500
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_connect.tcl
# Spare groups go in after resizing, before detailed placement
# (spares.tcl). The placer aims 2 um inside the reach that the floorplan
# check allows, since legalising moves the groups.
export POST_RESIZE_TCL      = $(PROJECT_DIR)/flow/spares.tcl
export SPARE_PLACE_REACH_UM = 28
export SPARE_DENSE_MODULES  = u_csr u_degrade_ctrl
export DONT_BUFFER_PORTS    = 0
# Repeater pitch on port nets held constant (static_nets.tcl).
export STATIC_REPEATER_PITCH_UM = 60

# Repair leaves a fifth of each slew limit and a tenth of each load limit
# spare. With a tenth, one 96-load net that repair took for 288 ps came
# out at 352 ps against the limit of 320 (sign-off run of pass-2).
export SLEW_MARGIN          = 20
export CAP_MARGIN           = 10

# -------------------------------------------------------------- scan --
export SCAN_CHAINS          = 16
export SCAN_MAX_LENGTH      = 800
export SCAN_KEEP_PLAIN      = u_rst_sync.* u_axi_rst_sync.*

# ------------------------------------------------ clock tree to GDS --
# Settings of the later stages, kept apart so that changing them reruns
# the flow from the clock tree only.
include $(PROJECT_DIR)/flow/config_route.mk

# --------------------------------------------------------------- runs --
# Every stage runs on this many threads (flow.mk), so that two runs of one
# commit give one result, and two runs fit side by side on 15 cores.
export NUM_CORES            = 7
export SKIP_REPORT_METRICS  = 1
