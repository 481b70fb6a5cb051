# ============================================================================
# cts_finish.tcl : AXI clock gate, clock wiring rule and repair
# ============================================================================

set ::cts_block [ord::get_db_block]
set ::cts_unit  [$::cts_block getDbUnitsPerMicron]

# ------------------------------------------------------- tree walking --
# Returns {nets registers}: the nets below a source net through the tree's
# buffers, and the clock pins of the registers and memories on them. Clock
# gates end the walk.
proc cts_walk {net} {
    set nets {}
    set registers {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set below [[$inst findITerm Y] getNet]
                if {$below ne "NULL"} {
                    lappend pending $below
                }
            } elseif {[regexp {^(SDF|DFF)} $master] || [[$inst getMaster] isBlock]} {
                lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    list $nets $registers
}

proc cts_arrival {pin_name} {
    get_property [get_pins $pin_name] arrival_max_rise
}

proc cts_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [cts_arrival $pin]}]
    }
    expr {$sum / [llength $pins]}
}

proc cts_all_registers {net} {
    set found [lindex [cts_walk $net] 1]
    foreach inst [$::cts_block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
            lappend found {*}[lindex [cts_walk $gated] 1]
        }
    }
    lsort -unique $found
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------- AXI clock gate --
# The tree builder hangs every clock gate on a separate tree for macros,
# and feeds the AXI gate at the west edge through a chain of delay buffers
# that makes axi_clk registers trail the clk registers by about 500 ps.
# The gate's clock pin moves up to the net where that chain branches off,
# and the chain is removed.
set axi_gate  [$::cts_block findInst u_axi_clock_gate.u_icg]
set axi_clock [[$axi_gate findITerm GCLK] getNet]
set axi_regs  [lindex [cts_walk $axi_clock] 1]
set clk_regs  {}
foreach pin [cts_all_registers [$::cts_block findNet clk]] {
    if {$pin ni $axi_regs} {
        lappend clk_regs $pin
    }
}
utl::info FLW 954 [format "CTS: clk registers %.0f ps, axi_clk registers %.0f ps, AXI gate %.0f ps" \
    [cts_mean $clk_regs] [cts_mean $axi_regs] [cts_arrival u_axi_clock_gate.u_icg/CLK]]

set gate_pin [$axi_gate findITerm CLK]
set net      [$gate_pin getNet]
set chain    {}
while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 2} {
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
    }
    lappend chain $driver $net
    set net [[$driver findITerm A] getNet]
}
$gate_pin disconnect
foreach {driver chain_net} $chain {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $chain_net
}
$gate_pin connect $net

estimate_parasitics -placement
utl::info FLW 956 [format "CTS: AXI gate on %s, %d chain buffers removed; axi_clk registers %.0f ps, clk registers %.0f ps, AXI gate %.0f ps" \
    [$net getName] [expr {[llength $chain] / 2}] [cts_mean $axi_regs] [cts_mean $clk_regs] [cts_arrival u_axi_clock_gate.u_icg/CLK]]

# ------------------------------------------------------- tree balance --
# Early gated branches and leaves get delay buffers (clock_balance.tcl),
# ahead of the wiring rule so that their nets get it too.
source [file join [file dirname [file normalize [info script]]] clock_balance.tcl]
clock_balance [$::cts_block findNet clk] [list [$axi_gate getName]] $clk_regs

# ------------------------------------------------- clock wiring rule --
# Clock nets route at double spacing on M5 to M7. Their width stays the
# layers' own, since the width tables of M4 to M7 allow only the minimum
# and five times it, and double-width wires broke the rectangle-only rule
# of M5 at every via.
create_ndr -name clock_double -spacing {M5 0.048 M6 0.064 M7 0.064}
assign_ndr -ndr clock_double -all_clocks

# ---------------------------------------------------- port budgets --
# Port delays count from the built tree's mean arrival, so the constraints
# are read again now that the tree stands.
set ::clock_tree_built 1
source $::env(FLOW_IMPL_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------ repair --
# Hold is repaired to the flow's margin here already, since each buffer
# added after global routing costs far more time (pass-2: 4,822 buffers
# there took 22 minutes). Every scan path runs from QN straight to SI, so
# hold buffers can pass the default limit of a fifth of the instances.
#
# Input ports get no margin here. Their minimum input delay is raised by
# the margin for this repair only, and the routed repair finishes them at
# its own margin. With the margin, a port that needed 30 ps of hold got
# two HB4xp67 steps of 34 ps at FF and kept 37 ps (release 1.1).
foreach name {outside axi_outside pcs_inputs sw_inputs axi_inputs scan_controls} {
    if {![info exists $name]} {
        utl::error FLW 1017 "CTS: the constraints set no $name"
    }
}
foreach {reference ports} [list $outside $pcs_inputs $outside $sw_inputs $axi_outside $axi_inputs \
                               $outside [get_ports axi_clk_en] $outside $scan_controls \
                               $outside [get_ports {scan_in[*]}]] {
    set_input_delay {*}$reference -min $::env(HOLD_SLACK_MARGIN) $ports
}
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -max_buffer_percent 40 -verbose
source $::env(FLOW_IMPL_SDC)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
