# ============================================================================
# eco_split.tcl : clock leaves split where their routed slew is too high
# ============================================================================

# The global router gives the tree's leaf nets the signal layers, and a leaf
# can come out far longer than the tree's estimate where the lower layers
# are crowded: in pass-6 one transmit ingress leaf of 12 registers over
# 32 um was routed over 220 um on M2 and M3, its registers saw 363 ps of
# slew at SS, and 20 clock pins passed sign-off's 60 ps at TT, where
# wire-bound slews are nearly those at SS. In pass-8 a leaf of 5 registers
# was routed over 170 um (234 ps at TT).
#
# This session times the routed database on its extracted parasitics at SS
# and splits each clock net whose worst sink passes 60 ps there: the sinks
# farther from the driver than the median get a copy of the driver at their
# centre, fed from the driver's own input net, which is not a leaf and so
# routes on the clock layers. Only the split nets and the driver's input
# net are routed again, and every other cell stays where it is. It runs
# before the repair session (eco.tcl), which then times the new clock on
# parasitics extracted afresh; splitting inside that session had stopped
# its setup repair with GRT-0703 (run eco-3).

set platform $::env(ECO_PLATFORM)

read_db $::env(ECO_ODB)
source [file join [file dirname [info script]] eco_corners.tcl]
source $platform/setRC.tcl
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(ECO_SDC)

set split_limit $::env(ECO_SPLIT_SLEW_PS)
set block [ord::get_db_block]

# --------------------------------------------------------------- choose --
set chosen {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} {
        continue
    }

    # The copy hangs on the driver's input net, so that net's driver must
    # be a tree buffer. Fed from an ICGx1's output, a copy of a BUFx12
    # took the gate's slew to 112 ps and its whole branch 25 ps later at
    # SS (trial eco-5), more than the split gained.
    set feed_driver ""
    foreach iterm [[[$driver findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set feed_driver [$iterm getInst]
        }
    }
    if {$feed_driver eq "" || ![string match BUF* [[$feed_driver getMaster] getName]]} {
        continue
    }
    set worst 0.0
    foreach iterm $sinks {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            utl::error FLW 997 "ECO split: no timing pin for a sink of [$net getName]"
        }
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $split_limit} {
        lappend chosen [list $net $driver $sinks $worst]
    }
}
utl::info FLW 998 "ECO split: [llength $chosen] clock nets over $split_limit ps of slew at SS"

if {[llength $chosen] == 0} {
    write_db $::env(ECO_OUT)
    exit 0
}

# ---------------------------------------------------------------- split --
remove_fillers
global_route -start_incremental

set touched {}
set copies {}
foreach entry $chosen {
    lassign $entry net driver sinks worst
    lassign [$driver getLocation] dx dy
    set ranked {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok x y
        lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
    }
    set far [lrange [lsort -integer -index 0 $ranked] [expr {[llength $ranked] / 2}] end]
    set sx 0
    set sy 0
    foreach item $far {
        incr sx [lindex $item 2]
        incr sy [lindex $item 3]
    }
    set feed [[$driver findITerm A] getNet]
    set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
    [$copy findITerm A] connect $feed
    set below [odb::dbNet_create $block "[$net getName]_split"]
    $below setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $below setNonDefaultRule [$net getNonDefaultRule]
    }
    [$copy findITerm Y] connect $below
    foreach item $far {
        set iterm [lindex $item 1]
        $iterm disconnect
        $iterm connect $below
    }
    $copy setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
    $copy setPlacementStatus PLACED
    lappend copies $copy
    lappend touched $net $feed $below
    utl::info FLW 999 [format "ECO split: %s, %.0f ps of slew at SS, %d of %d sinks on %s" \
        [$net getName] $worst [llength $far] [llength $sinks] [$copy getName]]
}

# Only the copies may move while they are legalised.
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $copies && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Nets go by name: a list of object handles sorts by address, which
# changes from session to session, and the order in which wires are
# destroyed decides where the router's new wires land in the database
# (pass-11 and pass-12 differed in byte order from this session on).
foreach name [lsort -unique [lmap net $touched {$net getName}]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion

# -------------------------------------------------------------- route --
detailed_route -output_drc $::env(ECO_REPORTS)/5_4_split_drc.rpt -verbose 1 -droute_end_iter 64
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
    utl::error FLW 1000 "ECO split: $violations routing violations left"
}
if {![design_is_routed]} {
    utl::error FLW 1001 "ECO split: unrouted nets left"
}
check_antennas -report_file $::env(ECO_REPORTS)/5_4_split_antennas.log
if {[ant::antenna_violation_count] > 0} {
    utl::error FLW 1002 "ECO split: [ant::antenna_violation_count] antenna violations"
}
filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect

write_db $::env(ECO_OUT)
