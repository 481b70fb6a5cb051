# ============================================================================
# clock_balance.tcl : delay the early branches and leaves of the built tree
# ============================================================================

# The tree builder balances gated branches against the free tree only
# coarsely. In pass-2 whole gated branches arrived up to 55 ps before the
# clk mean, a few registers hung on nets two levels below a gate, and two
# port registers stood 80 ps from the mean against sign-off's 62.5. Only
# the early side is lifted, to a target below the mean (the balance
# offset), since every register moved later needs more hold delay on its
# input ports: first whole gates by buffers on their clock pins, one a
# round, then single leaf nets more than the leaf tolerance below the
# target by a buffer between the leaf's driver and its registers. The
# target is fixed before either step. The AXI gate's branch is left alone.
# Arrivals are the late ones at the slow corner on placement parasitics,
# clock wires estimated on M5.

set ::cb_offset      $::env(CTS_BALANCE_OFFSET_PS)
set ::cb_tolerance   $::env(CTS_BALANCE_LEAF_PS)
set ::cb_gate_cell   BUFx4_ASAP7_75t_L
set ::cb_leaf_cell   BUFx8_ASAP7_75t_L
set ::cb_rounds      6
set ::cb_count       0

# Inserts one buffer in front of the given load pins of a clock net, at
# the loads' centre, and marks its output net as a clock net.
proc cb_insert {cell pins} {
    set xs 0
    set ys 0
    set iterms {}
    foreach pin $pins {
        lassign [split $pin /] inst_name term_name
        set iterm [[$::cts_block findInst $inst_name] findITerm $term_name]
        lassign [$iterm getAvgXY] ok x y
        incr xs $x
        incr ys $y
        lappend iterms $iterm
    }
    set x [expr {double($xs) / [llength $pins] / $::cts_unit}]
    set y [expr {double($ys) / [llength $pins] / $::cts_unit}]
    incr ::cb_count
    set loads {}
    foreach pin $pins {
        lappend loads [get_pins $pin]
    }
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
        -buffer_name clock_balance_$::cb_count -net_name clock_balance_net_$::cb_count
    set net [[lindex $iterms 0] getNet]
    $net setSigType CLOCK
    return $net
}

# Registers and memories below a net, through buffers only.
proc cb_registers {net} {
    lindex [cts_walk $net] 1
}

# Leaf nets of a tree: nets below the source that drive register or memory
# clock pins directly, each with those pins.
proc cb_leaves {net} {
    set leaves [dict create]
    foreach below [lindex [cts_walk $net] 0] {
        set pins {}
        foreach iterm [$below getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {[llength $pins]} {
            dict set leaves [$below getName] $pins
        }
    }
    return $leaves
}

proc cb_gates {skip} {
    set gates {}
    foreach inst [$::cts_block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $skip} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
                lappend gates $inst
            }
        }
    }
    return $gates
}

proc cb_report {registers target tag} {
    set times {}
    foreach pin $registers {
        lappend times [cts_arrival $pin]
    }
    utl::info FLW 957 [format "CTS balance %s: target %.0f ps, %d sinks from %.0f to %.0f ps, mean %.0f ps" \
        $tag $target [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# root: the clk port's net; skip: clock gates to leave alone; registers:
# the clock pins of every clk register and memory, behind the gates too.
proc clock_balance {root skip registers} {
    set gates [cb_gates $skip]
    set target [expr {[cts_mean $registers] + $::cb_offset}]
    cb_report $registers $target before

    # ------------------------------------------------ gated branches --
    # A buffer adds about 15 ps, so a gate stops within half of that.
    for {set round 1} {$round <= $::cb_rounds} {incr round} {
        set early {}
        foreach gate $gates {
            if {$target - [cts_mean [cb_registers [[$gate findITerm GCLK] getNet]]] > 8} {
                lappend early $gate
            }
        }
        if {![llength $early]} {
            break
        }
        foreach gate $early {
            cb_insert $::cb_gate_cell [list "[$gate getName]/CLK"]
        }
        estimate_parasitics -placement
        utl::info FLW 958 "CTS balance: round $round, [llength $early] clock gates delayed"
    }

    # ----------------------------------------------------------- leaves --
    set roots [list $root]
    foreach gate $gates {
        lappend roots [[$gate findITerm GCLK] getNet]
    }
    for {set round 1} {$round <= $::cb_rounds} {incr round} {
        set early {}
        foreach source $roots {
            dict for {name pins} [cb_leaves $source] {
                if {$target - [cts_mean $pins] > $::cb_tolerance} {
                    lappend early $pins
                }
            }
        }
        if {![llength $early]} {
            break
        }
        foreach pins $early {
            cb_insert $::cb_leaf_cell $pins
        }
        estimate_parasitics -placement
        utl::info FLW 959 "CTS balance: round $round, [llength $early] leaf nets delayed"
    }
    cb_report $registers $target after
    utl::info FLW 960 "CTS balance: $::cb_count buffers added"
}
