# ============================================================================
# clock_report.tcl : clock skew, utilization and hold cells at one corner
# ============================================================================

set corner   $::env(CLOCK_CORNER)
set max_skew $::env(CLOCK_MAX_SKEW_PS)
set faults   0

proc fault {text} {
    puts "FAULT $text"
    incr ::faults
}

# -------------------------------------------------------------- views --
foreach library $::env(CLOCK_LIBS) {
    read_liberty $library
}
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] memory_clock_pins.tcl]
set unit  [$block getDbUnitsPerMicron]

# ------------------------------------------------------- utilization --
set areas [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
        }
    }
    if {[$master isBlock]} {
        dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        dict set areas taps [expr {[dict get $areas taps] + $area}]
    } elseif {!$signal} {
        dict set areas fill [expr {[dict get $areas fill] + $area}]
    } else {
        dict set areas cells [expr {[dict get $areas cells] + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
set used [expr {[dict get $areas cells] + [dict get $areas macros]}]
puts [format "UTIL core_um2 %.1f cells_um2 %.1f macros_um2 %.1f taps_um2 %.1f fill_um2 %.1f" \
    $core_area [dict get $areas cells] [dict get $areas macros] [dict get $areas taps] [dict get $areas fill]]
puts [format "UTIL utilization_pct %.2f with_taps_pct %.2f" [expr {100.0 * $used / $core_area}] \
    [expr {100.0 * ($used + [dict get $areas taps]) / $core_area}]]
if {100.0 * $used / $core_area > $::env(CLOCK_MAX_UTIL_PCT)} {
    fault [format "utilization %.2f%% over %s%%" [expr {100.0 * $used / $core_area}] $::env(CLOCK_MAX_UTIL_PCT)]
}

# ------------------------------------------------------- hold repair --
# The resizer names each cell that it adds for hold hold<N>.
set hold_cells 0
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_cells
    }
}
puts "HOLD cells $hold_cells"
if {$hold_cells > $::env(CLOCK_MAX_HOLD_CELLS)} {
    fault "$hold_cells hold-repair cells over $::env(CLOCK_MAX_HOLD_CELLS)"
}

# ------------------------------------------------------- constraints --
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# --------------------------------------------------------- parasitics --
# Without extracted parasitics, clock wires are estimated on M5, where the
# clock nets are routed.
if {$::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    source $::env(CLOCK_PLATFORM)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# --------------------------------------------------------- tree shape --
# Buffers and inverters between each clock's source and its sinks, and
# the most sinks that one net drives. Clock gates are followed, and counted
# apart.
proc tree_shape {root_net {stop ""}} {
    set buffers 0
    set gates 0
    set depth 0
    set widest 0
    set pending [list [list $root_net 0]]
    set seen [dict create]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net level
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
                incr buffers
                set below [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK" && [$inst getName] ne $stop} {
                incr gates
                set below [[$inst findITerm GCLK] getNet]
            } else {
                incr sinks
                continue
            }
            if {$below ne "NULL"} {
                lappend pending [list $below [expr {$level + 1}]]
                set depth [expr {max($depth, $level + 1)}]
            }
        }
        set widest [expr {max($widest, $sinks)}]
    }
    list $buffers $gates $depth $widest
}

# ------------------------------------------------------------- sinks --
# Spare flops have their clock pins tied and join no tree.
set sinks [dict create]
set spare_flops 0
foreach pin [sta::all_registers -clock_pins] {
    if {[string match spare_* [sta::get_full_name $pin]]} {
        incr spare_flops
    } elseif {![string match ICG* [[[$pin instance] cell] name]]} {
        dict set sinks [sta::get_full_name $pin] [list $pin register]
    }
}
puts "SPARES flops $spare_flops"

# A write clock has no clock-to-output arc, so the timer does not count it
# as a register clock pin. Memory clock pins are taken from Liberty instead
# (memory_clock_pins.tcl).
foreach name [memory_clock_pins $block] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        fault "no timing pin $name"
        continue
    }
    dict set sinks [sta::get_full_name $pin] [list $pin memory]
}

# Arrival of the rising edge at each sink, from the clock's edge at the
# clk port, midway between early and late. The midpoint takes the 5%
# derates of the SDC out again.
proc arrival_at {vertex side} {
    set found [dict create]
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {\S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock kind]} {
            continue
        }
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
        if {[dict exists $found $clock]} {
            set time [tcl::mathfunc::$side $time [lindex [dict get $found $clock] 0]]
        }
        dict set found $clock [list $time $kind]
    }
    $paths finish
    return $found
}

sta::worst_slack_cmd max
set arrivals [dict create]
set no_clock {}
set ideal {}
dict for {name entry} $sinks {
    lassign $entry pin kind
    set vertex [lindex [$pin vertices] 0]
    set early [arrival_at $vertex min]
    set late  [arrival_at $vertex max]
    if {[dict size $late] == 0} {
        lappend no_clock $name
    }
    dict for {clock value} $late {
        lassign $value time propagation
        if {$propagation eq "ideal"} {
            lappend ideal $name
            continue
        }
        if {[dict exists $early $clock]} {
            set time [expr {($time + [lindex [dict get $early $clock] 0]) / 2.0}]
        }
        dict lappend arrivals $clock [list $time $kind $name]
    }
}
puts "SINKS [dict size $sinks]"
if {[llength $no_clock]} {
    fault "[llength $no_clock] register or memory clock pins have no propagated clock, for example [lindex $no_clock 0]"
}
if {[llength $ideal]} {
    fault "[llength $ideal] clock pins see an ideal clock, for example [lindex $ideal 0]"
}

# ------------------------------------------------------------ clocks --
proc spread {entries} {
    set times [lmap entry $entries {lindex $entry 0}]
    set count [llength $times]
    if {$count == 0} {
        return "sinks 0"
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    format "sinks %d min_ps %.1f mean_ps %.1f max_ps %.1f skew_ps %.1f" $count $low $mean $high [expr {$high - $low}]
}

set roots [dict create clk [[$block findBTerm clk] getNet]]
set gate [$block findInst u_axi_clock_gate.u_icg]
if {$gate ne "NULL"} {
    dict set roots axi_clk [[$gate findITerm GCLK] getNet]
}
set means [dict create]
foreach clock {clk axi_clk} {
    if {![dict exists $arrivals $clock]} {
        fault "$clock reaches no register"
        continue
    }
    set entries [dict get $arrivals $clock]
    puts "CLOCK $clock all [spread $entries]"
    foreach kind {register memory} {
        puts "CLOCK $clock $kind [spread [lsearch -all -inline -index 1 $entries $kind]]"
    }
    set ranked [lsort -real -decreasing -index 0 $entries]
    foreach entry [lrange $ranked 0 2] {
        puts [format "LATEST %s %.1f %s" $clock [lindex $entry 0] [lindex $entry 2]]
    }
    puts [format "EARLIEST %s %.1f %s" $clock [lindex $ranked end 0] [lindex $ranked end 2]]

    lassign {0 0 0 0} buffers gates depth widest
    if {[dict exists $roots $clock] && [dict get $roots $clock] ne "NULL"} {
        lassign [tree_shape [dict get $roots $clock] u_axi_clock_gate.u_icg] buffers gates depth widest
    }
    puts "TREE $clock buffers $buffers gates $gates depth $depth widest $widest"
    if {$buffers == 0 || $widest > $::env(CLOCK_MAX_LEAF)} {
        fault "$clock has no clock tree: $buffers buffers, up to $widest sinks on one net"
    }

    set times [lmap entry $entries {lindex $entry 0}]
    set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    if {$skew > $max_skew} {
        fault [format "%s skew %.1f ps over %s ps" $clock $skew $max_skew]
    }
}

puts "DONE $corner faults $faults"
