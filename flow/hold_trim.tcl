# ============================================================================
# hold_trim.tcl : hold repair cells removed or sized down
# ============================================================================

# Hold repair adds whole HB4xp67 cells, about 34 ps each at FF, so many
# paths, most of them from the input ports, keep far more hold slack than
# the margin. This session takes back what they do not need, on the
# repaired and routed database (eco.tcl) timed on its extracted parasitics
# at SS, TT and FF, and routes again only the nets of the cells it changed.

set platform $::env(ECO_PLATFORM)

read_db $::env(ECO_ODB)

# ------------------------------------------------------------- corners --
set libs $platform/lib/NLDM
define_corners slow typical fast
foreach {corner tag} {slow SS typical TT fast FF} {
    set found [lsort [glob -nocomplain $libs/asap7sc7p5t_*_\[LR\]VT_${tag}_nldm_2*.lib*]]
    if {[llength $found] == 0} {
        utl::error FLW 1009 "hold trim: no $tag cell library under $libs"
    }
    foreach lib $found {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $libs/fakeram_256x128.lib
    read_liberty -corner $corner $libs/fakeregfile_128x64.lib
}

# ---------------------------------------------------------- parasitics --
# Nets that a trial changes are estimated from placement; all others keep
# their extracted parasitics.
source $platform/setRC.tcl
estimate_parasitics -placement
foreach corner {slow typical fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}

set ::clock_tree_built 1
source $::env(ECO_SDC)

proc corner_slacks {} {
    lmap corner {slow typical fast} {
        set scene [sta::find_scene $corner]
        format "%s setup %.1f ps, hold %.1f ps" $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    }
}
set slacks_before [corner_slacks]

# ---------------------------------------------------------- procedures --
proc timing_pin {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 1018 "hold trim: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}

proc untouchable {inst} {
    expr {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]}
}

# Worst hold and setup slack over the pins, in ps, each the least over
# the three corners.
proc worst_slacks {pins} {
    set hold Inf
    set setup Inf
    foreach pin $pins {
        set hold [expr {min($hold, [get_property $pin slack_min])}]
        set setup [expr {min($setup, [get_property $pin slack_max])}]
    }
    list $hold $setup
}

proc limit_misses {nets} {
    set found {}
    foreach net $nets {
        if {$net eq "NULL" || $net eq ""} {
            utl::error FLW 1019 "hold trim: a limit check was asked for no net"
        }
        sta::with_output_to_variable report \
            [list report_check_types -max_slew -max_capacitance -violators -net $net -max_count 1000]
        foreach line [split $report \n] {
            if {[string match *VIOLATED* $line] && [regexp {^\s*(\S+)} $line -> pin]} {
                lappend found $pin
            }
        }
    }
    lsort -unique $found
}

proc arc_delays {name} {
    set edge [get_timing_edges -from $name/A -to $name/Y]
    list [get_property $edge delay_min_rise] [get_property $edge delay_min_fall]
}

# Own hold and the floors a change must keep: own setup, driver hold and
# driver setup.
proc floors_of {output driver} {
    lassign [worst_slacks [list $output]] own_hold own_setup
    lassign [worst_slacks [list $driver]] driver_hold driver_setup
    list $own_hold [list [expr {min(0.0, $own_setup)}] [expr {min($::margin + $::guard, $driver_hold)}] [expr {min(0.0, $driver_setup)}]]
}

# A change stands where the cell's own paths keep the hold margin and
# their setup slack, and the paths through the driver keep both or lose
# none of what they had below them; returns {stands own_hold}.
proc change_stands {own_pins driver floors nets misses} {
    lassign $floors own_setup_floor driver_hold_floor driver_setup_floor
    lassign [worst_slacks $own_pins] own_hold own_setup
    lassign [worst_slacks [list $driver]] driver_hold driver_setup
    set stands [expr {$own_hold >= $::margin + $::guard && $own_setup >= $own_setup_floor - 1e-3
                      && $driver_hold >= $driver_hold_floor - 1e-3 && $driver_setup >= $driver_setup_floor - 1e-3}]
    if {$stands} {
        foreach pin [limit_misses $nets] {
            if {$pin ni $misses} {
                set stands 0
            }
        }
    }
    list $stands $own_hold
}

# -------------------------------------------------------------- trials --
set block [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN)

# The trials' estimates take 60% of the platform's signal wire resistance
# and capacitance. Routed again, a tenth of the resized cells' nets came
# out 15% to 40% lighter than their estimates, and one input path lost
# 9.4 ps of hold to that (run trim-2); the light side is the one that
# hold must pass. Setup and the slew limits read a little optimistic on
# those nets.
set rc [open $platform/setRC.tcl]
foreach line [split [read $rc] \n] {
    regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> resistance capacitance
}
close $rc
if {![info exists capacitance]} {
    utl::error FLW 1025 "hold trim: no signal wire values in $platform/setRC.tcl"
}
set_wire_rc -signal -resistance [expr {$resistance * 0.6}] -capacitance [expr {$capacitance * 0.6}]

# After routing, a changed cell's paths kept up to about 1 ps less hold
# slack at FF than their estimates had shown (run trim-1, 99th percentile
# over removals), so they keep that much over the margin.
set guard 1.0

set sizes {}
foreach name {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 1020 "hold trim: no master $name"
    }
    lappend sizes $master
}

set names {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend names [$inst getName]
    }
}
if {[llength $names] == 0} {
    utl::error FLW 1021 "hold trim: no hold cell named hold<N> in the database"
}
set names [lsort -dictionary $names]

remove_fillers
global_route -start_incremental

# Removal rewires the loads onto the driver's net in the database and
# estimates that net afresh. remove_buffers stops on these parasitics with
# EST-0104 (inconsistent parasitics state), and a buffer removal under the
# open incremental route stopped run eco-4 with GRT-0703.
set rows {}
set touched [dict create]
set resized [dict create]
set trials 0
set reverted 0
set start [clock milliseconds]
foreach name $names {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set input [$inst findITerm A]
    set output_iterm [$inst findITerm Y]
    set in_net [$input getNet]
    set out_net [$output_iterm getNet]
    set output [timing_pin $output_iterm]

    set drivers {}
    foreach iterm [$in_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [timing_pin $iterm]
        }
    }
    foreach bterm [$in_net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers [[sta::top_instance] find_pin [$bterm getName]]
        }
    }
    if {[untouchable $inst] || [llength $drivers] != 1} {
        lappend rows [list $name [$master getName] skipped - - -]
        continue
    }
    set driver [lindex $drivers 0]

    # A cell on paths that these constraints leave unclocked may serve
    # another mode, so it stays.
    if {[get_property $output slack_min] == Inf} {
        lappend rows [list $name [$master getName] skipped - - -]
        continue
    }

    # Any change routes both of the cell's nets again, so the trials time
    # them on estimates: on the old route's extracted wires, a resized
    # cell's path had read up to 9 ps more hold slack than after routing
    # (run trim-1). The timer keeps its delays when a net is estimated, so
    # the cell is swapped out and back to have them found again. The timer
    # gives a top-level port pin no net, so the nets are taken from the
    # cell's own pins.
    set in_timing_net [[timing_pin $input] net]
    set nets [list $in_timing_net [$output net]]
    foreach net $nets {
        est::estimate_parasitic_net $net
    }
    $inst swapMaster [lindex $sizes [expr {$master eq [lindex $sizes 0]}]]
    $inst swapMaster $master
    lassign [floors_of $output $driver] own_hold floors
    set misses [limit_misses $nets]
    set delays [arc_delays $name]

    set loads {}
    set fixed 0
    foreach iterm [$out_net getITerms] {
        if {$iterm ne $output_iterm} {
            lappend loads $iterm
            set fixed [expr {$fixed || [untouchable [$iterm getInst]]}]
        }
    }
    # Removal takes at least the cell's arc at the fastest corner off each
    # transition's paths, so a cell whose slack cannot pay it is not tried.
    set removable [expr {!$fixed && [llength [$out_net getBTerms]] == 0 && [llength $loads] > 0
                         && ![$in_net isDoNotTouch] && ![$out_net isDoNotTouch]
                         && [get_property $output slack_min_rise] - [lindex $delays 0] >= $margin - 2.0
                         && [get_property $output slack_min_fall] - [lindex $delays 1] >= $margin - 2.0}]

    # ---- removal
    set done 0
    if {$removable} {
        incr trials
        set load_pins [lmap iterm $loads {timing_pin $iterm}]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $in_net
        }
        $input disconnect
        $output_iterm disconnect
        est::estimate_parasitic_net $in_timing_net
        lassign [change_stands $load_pins $driver $floors [list $in_timing_net] $misses] stands hold_after
        if {$stands} {
            lappend rows [list $name [$master getName] removed - [format %.1f $own_hold] [format %.1f $hold_after]]
            dict set touched [$in_net getName] 1
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out_net
            continue
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $out_net
        }
        $input connect $in_net
        $output_iterm connect $out_net
        foreach net $nets {
            est::estimate_parasitic_net $net
        }
        incr reverted
    }

    # ---- smaller hold buffers
    foreach size $sizes {
        if {$size eq $master} {
            continue
        }
        incr trials
        $inst swapMaster $size
        foreach net $nets {
            est::estimate_parasitic_net $net
        }
        lassign [arc_delays $name] rise fall
        if {$rise < [lindex $delays 0] && $fall < [lindex $delays 1]} {
            lassign [change_stands [list $output] $driver $floors $nets $misses] stands hold_after
            if {$stands} {
                lappend rows [list $name [$master getName] resized [$size getName] [format %.1f $own_hold] [format %.1f $hold_after]]
                dict set resized $name $inst
                set done 1
                break
            }
        }
        $inst swapMaster $master
        foreach net $nets {
            est::estimate_parasitic_net $net
        }
    }
    if {!$done} {
        lappend rows [list $name [$master getName] kept - [format %.1f $own_hold] -]
    }
}
set loop_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# ------------------------------------------------------------- summary --
set removed 0
set kept 0
set new_masters [dict create]
foreach row $rows {
    switch [lindex $row 2] {
        removed {incr removed}
        kept - skipped {incr kept}
        resized {dict incr new_masters [lindex $row 3]}
    }
}
utl::info FLW 1003 "hold trim: $removed of [llength $names] hold cells removed"
foreach size [lsort [dict keys $new_masters]] {
    utl::info FLW 1004 "hold trim: [dict get $new_masters $size] cells resized to $size"
}
utl::info FLW 1005 "hold trim: $kept hold cells kept as they were"
utl::info FLW 1006 [format "hold trim: %d trials in %.1f s, %d removals wired back" $trials $loop_seconds $reverted]
foreach before $slacks_before after [corner_slacks] {
    utl::info FLW 1007 "hold trim: before $before; after, on the light estimates of every net a trial touched, [join [lrange $after 1 end]]"
}

set report [open $::env(ECO_REPORTS)/5_4_trim.txt w]
puts $report [format "%-12s %-22s %-8s %-22s %10s %10s" cell master action new_master hold_ps after_ps]
foreach row $rows {
    puts $report [format "%-12s %-22s %-8s %-22s %10s %10s" {*}$row]
}
close $report

# ---------------------------------------------------------- placement --
# Only resized cells may move.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $resized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

dict for {name inst} $resized {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] 1
        }
    }
}
# Nets go by name, so that wires are destroyed in the same order in every
# session (eco_split.tcl).
set routed 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    incr routed
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 1008 "hold trim: $routed nets to route again"
global_route -end_incremental -allow_congestion

# -------------------------------------------------------------- route --
detailed_route -output_drc $::env(ECO_REPORTS)/5_4_trim_drc.rpt -verbose 1 -droute_end_iter 64
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
    utl::error FLW 1022 "hold trim: $violations routing violations left"
}
if {![design_is_routed]} {
    utl::error FLW 1023 "hold trim: unrouted nets left"
}
check_antennas -report_file $::env(ECO_REPORTS)/5_4_trim_antennas.log
if {[ant::antenna_violation_count] > 0} {
    utl::error FLW 1024 "hold trim: [ant::antenna_violation_count] antenna violations"
}
filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect

write_db $::env(ECO_OUT)
