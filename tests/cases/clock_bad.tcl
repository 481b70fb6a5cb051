# ============================================================================
# clock_bad.tcl : clock tree database with a fault, for clock_report
# ============================================================================

# Usage: CASE_IN=4_cts.odb CASE_OUT=bad.odb CASE_FAULT=cut|flat openroad -exit tests/cases/clock_bad.tcl
# cut disconnects the clock pin of one scan flop, which then has no clock.
# flat hangs every sink of the clk tree straight on the clk port net, as
# before the tree was built. clock_report must fail on either.

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set fault $::env(CASE_FAULT)

if {$fault eq "cut"} {
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            [$inst findITerm CLK] disconnect
            puts "clock_bad: [$inst getName]/CLK disconnected"
            break
        }
    }
} elseif {$fault eq "flat"} {
    set root [[$block findBTerm clk] getNet]
    set pending [list $root]
    set sinks {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set below [[$inst findITerm Y] getNet]
                if {$below ne "NULL"} {
                    lappend pending $below
                }
            } elseif {$net ne $root} {
                lappend sinks $iterm
            }
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $root
    }
    puts "clock_bad: [llength $sinks] clock sinks moved onto [$root getName]"
} else {
    puts "clock_bad: CASE_FAULT must be cut or flat"
    exit 1
}

write_db $::env(CASE_OUT)
