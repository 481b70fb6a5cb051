# ============================================================================
# eco_balance.tcl : early clock branches delayed on the routed tree
# ============================================================================

# The tree stage balances on placement estimates. On the routed tree of
# trial split-2 the clone u_tx_framer._941__split1 and its 35 leaves
# arrived at 306 to 309 ps and four memory leaves at 294 to 303 ps at SS,
# against 371 ps for the latest registers of the free tree, so the skew
# was 77.5 ps against 62.5. This session times the split and extracted
# database at SS, finds each clock net whose sinks all arrive more than
# the skew target less a guard before the latest sink, and puts a buffer
# in front of the highest such net's driver. Only those nets are routed
# again. The AXI gate's branch is timed as its own clock and left alone.

set platform $::env(ECO_PLATFORM)

# SS alone, since early and late arrivals must come from one corner.
set libs $platform/lib/NLDM
set found [lsort [glob -nocomplain $libs/asap7sc7p5t_*_\[LR\]VT_SS_nldm_2*.lib*]]
if {[llength $found] == 0} {
    utl::error FLW 1032 "ECO balance: no SS cell library under $libs"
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
proc sink_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    expr {($late + $early) / 2.0}
}

# Latest sink below each clock net, through buffers and clock gates; the
# AXI gate ends the walk.
set ::latest_below [dict create]
set ::parent_of [dict create]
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
                dict set ::parent_of [$below getName] [list $net $iterm]
                set latest [expr {max($latest, [walk $below])}]
            }
        } elseif {[regexp {^(SDF|DFF)} $master] || [[$inst getMaster] isBlock]} {
            set latest [expr {max($latest, [sink_arrival $iterm])}]
        }
    }
    dict set ::latest_below [$net getName] $latest
    return $latest
}
set root [$block findNet clk]
set latest [walk $root]
set floor [expr {$latest - $target + $guard}]
utl::info FLW 1026 [format "ECO balance: latest clk sink %.1f ps at SS, nets ending before %.1f ps are delayed" $latest $floor]

# ------------------------------------------------------------- choose --
# The highest net whose whole subtree ends before the floor, so that one
# buffer serves a gated branch.
set chosen {}
foreach name [lsort [dict keys $::latest_below]] {
    set below [dict get $::latest_below $name]
    if {$below == -Inf || $below >= $floor || ![dict exists $::parent_of $name]} {
        continue
    }
    lassign [dict get $::parent_of $name] parent load
    if {[dict get $::latest_below [$parent getName]] < $floor} {
        continue
    }
    lappend chosen [list $name $load $below]
}
utl::info FLW 1027 "ECO balance: [llength $chosen] early clock nets"

if {[llength $chosen] == 0} {
    write_db $::env(ECO_OUT)
    exit 0
}

# ------------------------------------------------------------- buffers --
remove_fillers
global_route -start_incremental

# The buffers go in by database edits: insert_buffer stops on these mixed
# parasitics with EST-0104.
set master [[ord::get_db] findMaster $::env(ECO_BALANCE_CELL)]
if {$master eq "NULL"} {
    utl::error FLW 1033 "ECO balance: no master $::env(ECO_BALANCE_CELL)"
}
set copies {}
set touched {}
set count 0
foreach entry $chosen {
    lassign $entry name load below
    set inst [$load getInst]
    set feed [$load getNet]
    set buffer_name "clock_late_[incr count]"
    set buffer [odb::dbInst_create $block $master $buffer_name]
    set between [odb::dbNet_create $block "${buffer_name}_net"]
    $between setSigType CLOCK
    if {[$feed getNonDefaultRule] ne "NULL"} {
        $between setNonDefaultRule [$feed getNonDefaultRule]
    }
    $load disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $between
    $load connect $between
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend copies $buffer
    lappend touched [$feed getName] [$between getName]
    utl::info FLW 1028 [format "ECO balance: %s ends at %.1f ps, %s ahead of %s" $name $below $buffer_name [$inst getName]]
}

# Only the new buffers may move while they are legalised.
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

# Nets by name, as in eco_split.tcl.
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion

# -------------------------------------------------------------- route --
detailed_route -output_drc $::env(ECO_REPORTS)/5_4_balance_drc.rpt -verbose 1 -droute_end_iter 64
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
    utl::error FLW 1029 "ECO balance: $violations routing violations left"
}
if {![design_is_routed]} {
    utl::error FLW 1030 "ECO balance: unrouted nets left"
}
check_antennas -report_file $::env(ECO_REPORTS)/5_4_balance_antennas.log
if {[ant::antenna_violation_count] > 0} {
    utl::error FLW 1031 "ECO balance: [ant::antenna_violation_count] antenna violations"
}
filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect

write_db $::env(ECO_OUT)
