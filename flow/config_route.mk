# ============================================================================
# config_route.mk : ORFS settings from the clock tree to GDS
# ============================================================================

# ---------------------------------------------------------- clock tree --
# The tree is built without repair, and cts_finish.tcl repairs once the
# constraints have been read against the built tree.
export PRE_CTS_TCL          = $(PROJECT_DIR)/flow/cts_prepare.tcl
export POST_CTS_TCL         = $(PROJECT_DIR)/flow/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS             = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                              -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                              -root_buf BUFx12_ASAP7_75t_L -sink_clustering_size 12 -sink_clustering_max_diameter 20
export MIN_CLK_ROUTING_LAYER = M5
# Delay buffers then lift early gated branches and leaves towards the clk
# mean (clock_balance.tcl). The target lies 12 ps below it, because every
# register moved later needs more hold delay on its input ports: with the
# target 14 ps above the free tree's mean, global-route hold repair could
# not finish and legalisation failed (pass-3). Leaves within 15 ps below
# the target are left alone.
export CTS_BALANCE_OFFSET_PS = -12
export CTS_BALANCE_LEAF_PS   = 15
# Routed hold came out up to 5 ps worse than the global-route estimate.
# The clock tree stage repairs to the same margin (cts_finish.tcl).
export HOLD_SLACK_MARGIN    = 10
export SETUP_SLACK_MARGIN   = 0
export TNS_END_PERCENT      = 100

# -------------------------------------------------------------- route --
export MIN_ROUTING_LAYER    = M2
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_prepare.tcl
