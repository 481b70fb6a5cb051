# ============================================================================
# flow.sdc : implementation constraints, func with scan paths timed
# ============================================================================

source [file join [file dirname [file normalize [info script]]] func.sdc]

# ================================================================ scan ==
# The flow times the scan-data paths beside the functional ones, from the
# chain inputs to the chain outputs, so that hold repair covers every shift
# path as well. Sign-off holds scan_en by case analysis in each of its
# modes, and leaves the scan ports out of mode func (func_scan.sdc).
unset_case_analysis [get_ports scan_en]

# Scan enable changes only while the tester shifts at the 10 ns shift
# period, where sign-off's mode shift times it. Its setup at the functional
# period is left out of the flow, so that placement and repair do not treat
# its buffer tree as critical. Its hold is still repaired.
set_false_path -setup -from [get_ports scan_en]

# ========================================================== AXI4-Lite ==
# Mode shift times every port against clk, the AXI inputs too, where mode
# func times them against axi_clk. Their hold window from the clk mean is
# added here, so that hold repair covers both modes: in pass-2, without
# it, shift missed hold by 99.3 ps at these inputs.
set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay $axi_inputs
