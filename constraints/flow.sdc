# ============================================================================
# flow.sdc : implementation constraints, func with scan paths timed
# ============================================================================

# ========================================================== AXI clock ==
# With both corners loaded, the flow's timer gives the generated axi_clk
# the slow corner's latency up to its gate at the fast corner too. Hold
# into the AXI registers then read about 140 ps too low at FF, and repair
# added delay that sign-off, one corner at a time, does not need. The flow
# therefore times the AXI registers on clk through their gate, each corner
# with its own latency, and gives the paths that start and end on the AXI
# side the second clk period that axi_clk_en allows them. The AXI port
# delays then count from the clk mean, as in mode shift, so hold repair
# covers both modes (in pass-2, shift had missed hold by 99.3 ps there).
set flow_axi_on_clk 1
source [file join [file dirname [file normalize [info script]]] func.sdc]

# Registers below the AXI clock gate, through the tree's buffers.
proc axi_registers {} {
    set found {}
    set pending [get_nets -of_objects [get_pins u_axi_clock_gate.u_icg/GCLK]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[string match BUF* [get_property $cell ref_name]]} {
                set below [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                if {$below ne "NULL"} {
                    lappend pending $below
                }
            } else {
                lappend found $cell
            }
        }
    }
    if {[llength $found] == 0} {
        error "flow.sdc: no register below u_axi_clock_gate.u_icg"
    }
    return $found
}
set axi_registers [axi_registers]
set_multicycle_path -setup 2 -from $axi_registers -to $axi_registers
set_multicycle_path -hold  1 -from $axi_registers -to $axi_registers
set_multicycle_path -setup 2 -from $axi_inputs    -to $axi_registers
set_multicycle_path -hold  1 -from $axi_inputs    -to $axi_registers
set_multicycle_path -setup 2 -from $axi_registers -to $axi_outputs
set_multicycle_path -hold  1 -from $axi_registers -to $axi_outputs

# ================================================================ scan ==
# The flow times the scan-data paths beside the functional ones, from the
# chain inputs to the chain outputs, so that hold repair covers every shift
# path as well. Sign-off holds scan_en by case analysis in each of its
# modes, and leaves the scan ports out of mode func (func_scan.sdc).
unset_case_analysis [get_ports scan_en]

# Sign-off times the scan ports in mode shift only, at the 10 ns shift
# period. The flow times them against clk over eight functional periods
# for setup, which is that period, and at the launch edge for hold. Timed
# at one functional period, a chain that ended 230 um from its port missed
# setup by 224 ps in trial scan-1, on a path that shift passes with ns to
# spare.
set_multicycle_path -setup 8 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold  7 -from [get_ports {scan_in[*]}]
set_multicycle_path -setup 8 -to   [get_ports {scan_out[*]}]
set_multicycle_path -hold  7 -to   [get_ports {scan_out[*]}]

# Scan enable changes only while the tester shifts at the 10 ns shift
# period, where sign-off's mode shift times it to every scan-enable pin.
# Its setup at the functional period is left out of the flow, so that
# placement and repair do not treat its buffer tree as critical. Its hold
# is still repaired.
set_false_path -setup -from [get_ports scan_en]
