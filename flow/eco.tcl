# ============================================================================
# eco.tcl : hold, slew and load repair on the routed database
# ============================================================================

# Times the routed database on its extracted parasitics (eco_extract.tcl)
# at SS and FF, repairs slew, load and hold there, and routes again only
# the nets whose cells were added, resized or moved. Every cell that was
# there before stays locked while the new ones are legalised, so that no
# other cell moves; the first version of this stage let the legaliser move
# cells on 12,074 nets, and global routing then stopped with congestion.

set platform $::env(ECO_PLATFORM)

read_db $::env(ECO_ODB)

# ------------------------------------------------------------- corners --
source [file join [file dirname [info script]] eco_corners.tcl]

# ---------------------------------------------------------- parasitics --
# Nets that repair changes are estimated from placement with the
# platform's wire values; all others keep their extracted parasitics.
source $platform/setRC.tcl
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

set ::clock_tree_built 1
source $::env(ECO_SDC)

utl::info FLW 963 [format "ECO before: setup %.1f ps, hold %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_check_types -max_slew -max_capacitance -violators

# ------------------------------------------------------------- repair --
# Every cell is noted first, so that the nets of new, moved and resized
# cells can be routed again.
set eco_block [ord::get_db_block]
set before [dict create]
set nets_of [dict create]
foreach inst [$eco_block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    set names {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend names [[$iterm getNet] getName]
        }
    }
    dict set nets_of [$inst getName] $names
}

remove_fillers
global_route -start_incremental

estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

# Hold is repaired here on the routed clock, and not at global route
# (flow.mk). Setup is repaired first, for any path that routing or the
# split clock leaves (eco_split.tcl) left short, and hold repair then keeps
# setup at its margin. Setup repair does not remove buffers here: its
# first removal on pass-8's routed database stopped the session with
# GRT-0703 (run eco-4), since the incremental route holds no segment for
# the merged net.
#
# The touch-up after the hold trim (ECO_HOLD_CELL set) inserts that one
# small hold buffer only, so that an endpoint a few ps short does not get
# a whole HB4xp67 again.
if {[info exists ::env(ECO_HOLD_CELL)]} {
    set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_* */BUF*_ASAP7_75t_*}]
    unset_dont_use [get_lib_cells */$::env(ECO_HOLD_CELL)]
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 5 -verbose

# Only cells that are new or have a new master may move.
set locked {}
foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set touched [dict create]
set added 0
foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
# Nets of cells that repair removed have lost a pin.
dict for {name place} $before {
    if {[$eco_block findInst $name] eq "NULL"} {
        foreach net_name [dict get $nets_of $name] {
            set net [$eco_block findNet $net_name]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched $net_name $net
            }
        }
    }
}
# Pins that the router found without an access point in an earlier try
# of this stage (DRT-1231, listed by flow.mk from that try's log): their
# nets' wires go too, so that the router may reach them afresh. On the
# first clean run such a pin was a scan-enable pin beside new cells.
if {[info exists ::env(ECO_BLOCKED_PINS)] && [file exists $::env(ECO_BLOCKED_PINS)]} {
    set pins_in [open $::env(ECO_BLOCKED_PINS)]
    foreach pin [split [string trim [read $pins_in]] \n] {
        set slash [string last / $pin]
        set inst NULL
        if {$slash > 0} {
            set inst [$eco_block findInst [string range $pin 0 [expr {$slash - 1}]]]
        }
        if {$inst eq "NULL"} {
            utl::error FLW 975 "ECO: blocked pin $pin is not in the database"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 976 "ECO: blocked pin $pin has no net"
        }
        set net [$iterm getNet]
        dict set touched [$net getName] $net
        utl::info FLW 977 "ECO: net [$net getName] of blocked pin $pin routed again"
    }
    close $pins_in
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 961 "ECO: $added cells added, [dict size $touched] nets to route again"
# Congestion left by the full route is the detailed router's to settle.
global_route -end_incremental -allow_congestion

# -------------------------------------------------------------- route --
detailed_route -output_drc $::env(ECO_REPORTS)/5_4_eco_drc.rpt -verbose 1 -droute_end_iter 64
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
    utl::error FLW 964 "ECO: $violations routing violations left"
}
if {![design_is_routed]} {
    utl::error FLW 965 "ECO: unrouted nets left"
}
check_antennas -report_file $::env(ECO_REPORTS)/5_4_eco_antennas.log
if {[ant::antenna_violation_count] > 0} {
    utl::error FLW 966 "ECO: [ant::antenna_violation_count] antenna violations"
}
filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect

write_db $::env(ECO_OUT)
