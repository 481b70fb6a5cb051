# ============================================================================
# eco_sinks.tcl : early registers on upper clock nets moved to a leaf
# ============================================================================

# The tree builder can hang a register on an upper net beside the buffers
# of the leaves below it. That register then arrives as early as the leaf
# buffers' inputs, and the balance stage cannot delay its net without
# delaying the whole subtree. In pass-17 u_tx_ingress.entry[2][434] hung on
# a split net at 282.7 ps at SS, against 362.2 ps for the latest sink, so
# the skew was 79.5 ps. This session moves each such register that arrives
# more than the skew target less the guard before the latest sink onto the
# nearest leaf buffer of the same net whose output is late enough. The
# leaf is below the same clock gate, so no clock is changed. Only the two
# nets of each move are routed again.

set platform $::env(ECO_PLATFORM)

# SS alone, since early and late arrivals must come from one corner.
set libs $platform/lib/NLDM
set found [lsort [glob -nocomplain $libs/asap7sc7p5t_*_\[LR\]VT_SS_nldm_2*.lib*]]
if {[llength $found] == 0} {
    utl::error FLW 1040 "ECO sinks: no SS cell library under $libs"
}
foreach lib [concat $found [list $libs/fakeram_256x128.lib $libs/fakeregfile_128x64.lib]] {
    read_liberty $lib
}
read_db $::env(ECO_ODB)
source $platform/setRC.tcl
estimate_parasitics -placement
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(ECO_SDC)

set block [ord::get_db_block]
set target $::env(ECO_BALANCE_SKEW_PS)
set guard  $::env(ECO_BALANCE_GUARD_PS)

# ------------------------------------------------------------ arrivals --
proc pin_arrival {inst term} {
    set pin [get_pins "[$inst getName]/$term"]
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# Registers and buffers on each clock net, through buffers and clock
# gates; the AXI gate ends the walk.
set ::registers_on [dict create]
set ::buffers_on [dict create]
proc walk {net} {
    set latest -Inf
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match spare_* [$inst getName]] || [$inst getName] eq "u_axi_clock_gate.u_icg"} {
            continue
        }
        if {[string match BUF* $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
            set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
            set below [[$inst findITerm $output] getNet]
            if {$below ne "NULL"} {
                if {[string match BUF* $master]} {
                    dict lappend ::buffers_on [$net getName] $inst
                }
                set latest [expr {max($latest, [walk $below])}]
            }
        } elseif {[regexp {^(SDF|DFF)} $master] || [[$inst getMaster] isBlock]} {
            set arrival [pin_arrival $inst [[$iterm getMTerm] getName]]
            if {![[$inst getMaster] isBlock]} {
                dict lappend ::registers_on [$net getName] [list $iterm $arrival]
            }
            set latest [expr {max($latest, $arrival)}]
        }
    }
    return $latest
}
set latest [walk [$block findNet clk]]
set floor [expr {$latest - $target + $guard}]
utl::info FLW 1041 [format "ECO sinks: latest clk sink %.1f ps at SS, registers before %.1f ps on nets with buffers are moved" $latest $floor]

# ------------------------------------------------------------- choose --
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

set moves {}
foreach name [lsort [dict keys $::registers_on]] {
    if {![dict exists $::buffers_on $name]} {
        continue
    }
    foreach entry [dict get $::registers_on $name] {
        lassign $entry iterm arrival
        if {$arrival >= $floor} {
            continue
        }
        set register [$iterm getInst]
        set nearest ""
        foreach buffer [dict get $::buffers_on $name] {
            if {[pin_arrival $buffer Y] < $floor} {
                continue
            }
            if {$nearest eq "" || [distance $register $buffer] < [distance $register $nearest]} {
                set nearest $buffer
            }
        }
        if {$nearest eq ""} {
            utl::error FLW 1042 [format "ECO sinks: %s arrives at %.1f ps and no buffer on %s is late enough" \
                [$register getName] $arrival $name]
        }
        lappend moves [list $iterm $name $nearest $arrival]
    }
}
utl::info FLW 1043 "ECO sinks: [llength $moves] registers to move"

if {[llength $moves] == 0} {
    write_db $::env(ECO_OUT)
    exit 0
}

# --------------------------------------------------------------- moves --
remove_fillers
global_route -start_incremental

set touched {}
foreach move $moves {
    lassign $move iterm name buffer arrival
    set leaf [[$buffer findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $leaf
    lappend touched $name [$leaf getName]
    utl::info FLW 1044 [format "ECO sinks: %s at %.1f ps moved from %s to %s (%.1f ps at its output)" \
        [[$iterm getInst] getName] $arrival $name [$leaf getName] [pin_arrival $buffer Y]]
}

# Nets by name, as in eco_split.tcl.
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion

# -------------------------------------------------------------- route --
detailed_route -output_drc $::env(ECO_REPORTS)/5_4_sinks_drc.rpt -verbose 1 -droute_end_iter 64
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
    utl::error FLW 1045 "ECO sinks: $violations routing violations left"
}
if {![design_is_routed]} {
    utl::error FLW 1046 "ECO sinks: unrouted nets left"
}
check_antennas -report_file $::env(ECO_REPORTS)/5_4_sinks_antennas.log
if {[ant::antenna_violation_count] > 0} {
    utl::error FLW 1047 "ECO sinks: [ant::antenna_violation_count] antenna violations"
}
filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect

write_db $::env(ECO_OUT)
