# ============================================================================
# shift.sdc : braeburn_llr scan shift mode, times in ps
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================== clocks ==
# The clock gates pass every edge while scan_en is high, so the AXI side
# shifts on clk itself and has no clock of its own here.
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ============================================================= derates ==
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The memories have only a typical view, so their own delays carry twice
# the margin of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# =============================================================== modes ==
# scan_en is left free, so that its tree to every scan-enable pin is timed
# at the shift period, and the functional paths with it.

# scan_mode forces the synchronised resets off while shifting.
set_case_analysis 1 [get_ports scan_mode]

# ============================================================ boundary ==
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ========================================================== all ports ==
# Every port is budgeted at 44% of the shift period against clk.
set outside [at_mean_arrival clk]
set timed_inputs [get_ports {pcs_rx_data[*] pcs_rx_valid[*] pcs_rx_start[*] pcs_lane_ok[*]
                             sw_tx_valid sw_tx_flit[*] sw_rx_credit
                             s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
                             s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid
                             s_axi_rready axi_clk_en scan_en scan_mode scan_in[*]}]
set_input_delay  {*}$outside -max 4400 $timed_inputs
set_input_delay  {*}$outside -min 0    $timed_inputs
set_output_delay {*}$outside -max 4400 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

# ============================================================== resets ==
# Both resets are asynchronous and enter through two-flop synchronisers,
# so only the wire to the first stage is bounded.
set_max_delay 4400 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
