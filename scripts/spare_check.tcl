# ============================================================================
# spare_check.tcl : spare groups complete, tied, kept and within reach
# ============================================================================

read_db $::env(SPARE_ODB)
set block  [ord::get_db_block]
set unit   [$block getDbUnitsPerMicron]
set reach  $::env(SPARE_REACH_UM)
set misses 0
set checks 0

# The first few faults of a check are listed, the rest counted.
proc judge {faults passed} {
    incr ::checks
    if {[llength $faults] == 0} {
        puts "ok    $passed"
        return
    }
    foreach text [lrange $faults 0 7] {
        puts "MISS  $text"
    }
    if {[llength $faults] > 8} {
        puts "MISS  ... and [expr {[llength $faults] - 8}] more of this kind"
    }
    incr ::misses [llength $faults]
}

proc um {value} {
    expr {double($value) / $::unit}
}

# ------------------------------------------------------------ spares --
set masters [dict create]
set ties [dict create]
foreach {function master tie} {
    nand2 NAND2x1_ASAP7_75t_R  hi
    nor2  NOR2x1_ASAP7_75t_R   lo
    and2  AND2x2_ASAP7_75t_R   hi
    or2   OR2x2_ASAP7_75t_R    lo
    inv0  INVx1_ASAP7_75t_R    lo
    inv1  INVx1_ASAP7_75t_R    lo
    buf   BUFx2_ASAP7_75t_R    lo
    mux   AO22x1_ASAP7_75t_R   lo
    aoi22 AOI22x1_ASAP7_75t_R  hi
    xor2  XOR2x1_ASAP7_75t_R   lo
    flop0 SDFHx1_ASAP7_75t_R   lo
    flop1 SDFHx1_ASAP7_75t_R   lo
    tiehi TIEHIx1_ASAP7_75t_R  -
    tielo TIELOx1_ASAP7_75t_R  -
} {
    dict set masters $function $master
    dict set ties $function $tie
}
set groups [dict create]
set spares {}
set area 0.0
set faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    lappend spares $inst
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![regexp {^(spare_g[0-9]{2,})_([a-z0-9]+)$} $name -> group function] || ![dict exists $masters $function]} {
        lappend faults "$name belongs to no spare group"
        continue
    }
    dict set groups $group $function $inst
    if {[$master getName] ne [dict get $masters $function]} {
        lappend faults "$name is [$master getName], [dict get $masters $function] expected"
    }
}
set groups [dict create {*}[lsort -stride 2 -index 0 $groups]]
dict for {group members} $groups {
    set missing {}
    foreach function [dict keys $masters] {
        if {![dict exists $members $function]} {
            lappend missing $function
        }
    }
    if {[llength $missing]} {
        lappend faults "group $group lacks [join $missing {, }]"
    }
}
set flops [llength [lsearch -all [lmap inst $spares {[$inst getMaster] getName}] SDFH*]]
puts [format "spare_check: %d spare cells, %d of them flops, in %d groups, %.3f um2" \
    [llength $spares] $flops [dict size $groups] $area]
if {[llength $spares] == 0} {
    lappend faults "no spare_* instance in the database"
}
judge $faults "every spare in a complete group of [dict size $masters] cells with its own master"

# -------------------------------------------------------------- ties --
# Every input of a gate or flop, its clock included, hangs on the tie net
# of its own group that the table gives, and that net on its tie cell alone.
set faults {}
dict for {group members} $groups {
    foreach {side function pin} {hi tiehi H lo tielo L} {
        set net [$block findNet ${group}_$side]
        if {$net eq "NULL"} {
            lappend faults "no tie net ${group}_$side"
            continue
        }
        set drivers [lmap bterm [$net getBTerms] {$bterm getName}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {$drivers ne [list ${group}_$function/$pin]} {
            set found [expr {[llength $drivers] ? [join $drivers {, }] : "nothing"}]
            lappend faults "${group}_$side is driven by $found, not ${group}_$function/$pin alone"
        }
    }
    dict for {function inst} $members {
        if {[string match tie* $function]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            set tie ${group}_[dict get $ties $function]
            if {$net eq "NULL"} {
                lappend faults "$pin is on no net"
            } elseif {[$net getName] ne $tie} {
                lappend faults "$pin is on [$net getName], $tie expected"
            }
        }
    }
}
judge $faults "every spare input on its own group's high or low tie net, driven by its tie cell"

# ----------------------------------------------------------- outputs --
set faults {}
dict for {group members} $groups {
    dict for {function inst} $members {
        if {[string match tie* $function]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
            }
        }
    }
}
judge $faults "no spare output drives anything"

# -------------------------------------------------------- dont_touch --
# The flops stay free: a dont_touch flop stops the tree builder (ODB-0370).
set faults {}
dict for {group members} $groups {
    dict for {function inst} $members {
        set flop [string match flop* $function]
        if {$flop && [$inst isDoNotTouch]} {
            lappend faults "[$inst getName] is dont_touch"
        } elseif {!$flop && ![$inst isDoNotTouch]} {
            lappend faults "[$inst getName] is not dont_touch"
        }
    }
    foreach side {hi lo} {
        set net [$block findNet ${group}_$side]
        if {$net ne "NULL" && ![$net isDoNotTouch]} {
            lappend faults "net ${group}_$side is not dont_touch"
        }
    }
}
judge $faults "gates, tie cells and tie nets dont_touch, flops free"

# ------------------------------------------------------ vt and place --
set faults {}
set statuses [dict create]
foreach inst $spares {
    if {![string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
        lappend faults "[$inst getName] is [[$inst getMaster] getName], not RVT"
    }
    if {![$inst isPlaced]} {
        lappend faults "[$inst getName] is [$inst getPlacementStatus], not placed"
    }
    dict incr statuses [$inst getPlacementStatus]
}
set tally [join [lmap {status count} $statuses {list $count $status}] {, }]
judge $faults "every spare RVT and placed ([expr {$tally eq "" ? "none" : $tally}])"

# ------------------------------------------------------------- reach --
# Along a row edge, the squared distance to the nearest centre is the
# lowest of one parabola per group. Less their common x squared they are
# lines, so the worst point is a row end or a corner of the lines' lower
# hull, and each row edge is checked whole rather than sampled.
set centres {}
dict for {group members} $groups {
    set xs {}
    set ys {}
    foreach inst [dict values $members] {
        if {[$inst isPlaced]} {
            set box [$inst getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
    }
    if {[llength $xs]} {
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $unit}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $unit}]
        lappend centres [list $x $y $group]
    }
}
set centres [lsort -real -index 0 $centres]

# ------------------------------------------------------------- spare map --
set map [open $::env(SPARE_MAP) w]
puts $map "# Generated by scripts/spare_check from [file tail $::env(SPARE_ODB)]: centre of each spare group"
puts $map [format "%-10s %8s %8s" group x_um y_um]
foreach centre [lsort -index 2 $centres] {
    lassign $centre x y group
    puts $map [format "%-10s %8.2f %8.2f" $group $x $y]
}
close $map

set edges [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach y [list [$box yMin] [$box yMax]] {
        dict set edges [list [um $y] [um [$box xMin]] [um [$box xMax]]] 1
    }
}

set worst -1.0
set worst_point {}
foreach edge [dict keys $edges] {
    lassign $edge y x0 x1
    set hull {}
    foreach centre $centres {
        lassign $centre cx cy group
        set slope [expr {-2.0 * $cx}]
        set offset [expr {$cx * $cx + ($y - $cy) * ($y - $cy)}]
        if {[llength $hull] && [lindex $hull end 0] == $slope} {
            if {[lindex $hull end 1] <= $offset} {
                continue
            }
            set hull [lrange $hull 0 end-1]
        }
        while {[llength $hull] >= 2} {
            lassign [lindex $hull end-1] slope1 offset1
            lassign [lindex $hull end] slope2 offset2
            if {($offset - $offset1) * ($slope1 - $slope2) > ($offset2 - $offset1) * ($slope1 - $slope)} {
                break
            }
            set hull [lrange $hull 0 end-1]
        }
        lappend hull [list $slope $offset $group]
    }
    set candidates {}
    foreach x [list $x0 $x1] {
        set best inf
        set nearest ""
        foreach line $hull {
            lassign $line slope offset group
            set value [expr {$x * $x + $slope * $x + $offset}]
            if {$value < $best} {
                set best $value
                set nearest $group
            }
        }
        lappend candidates [list $x $best $nearest]
    }
    foreach left [lrange $hull 0 end-1] right [lrange $hull 1 end] {
        lassign $left slope1 offset1 group
        lassign $right slope2 offset2
        set x [expr {($offset2 - $offset1) / ($slope1 - $slope2)}]
        if {$x > $x0 && $x < $x1} {
            lappend candidates [list $x [expr {$x * $x + $slope1 * $x + $offset1}] $group]
        }
    }
    foreach candidate $candidates {
        lassign $candidate x value group
        set distance [expr {sqrt(max($value, 0.0))}]
        if {$distance > $worst} {
            set worst $distance
            set worst_point [list $x $y $group]
        }
    }
}
set faults {}
if {[llength $centres] == 0 || [dict size $edges] == 0} {
    lappend faults "no placed group or no row to measure reach on"
} else {
    lassign $worst_point x y group
    set text [format "worst row point (%.1f, %.1f) um lies %.1f um from the centre of %s, %d groups, reach %s um" \
        $x $y $worst $group [llength $centres] $reach]
    puts "spare_check: $text"
    if {$worst > $reach} {
        lappend faults $text
    }
}
judge $faults [format "every point of the rows' edges within %s um of a group centre" $reach]

# ------------------------------------------------- against placement --
# Repair after placement must neither remove, add nor resize a spare.
if {$::env(SPARE_PLACED) ne ""} {
    set placed_db [odb::dbDatabase_create]
    odb::read_db $placed_db $::env(SPARE_PLACED)
    set placed [dict create]
    foreach inst [[[$placed_db getChip] getBlock] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            dict set placed [$inst getName] [[$inst getMaster] getName]
        }
    }
    set now [dict create]
    foreach inst $spares {
        dict set now [$inst getName] [[$inst getMaster] getName]
    }
    set faults {}
    foreach name [lsort [dict keys $placed]] {
        if {![dict exists $now $name]} {
            lappend faults "$name ([dict get $placed $name]) of the placed database is gone"
        } elseif {[dict get $now $name] ne [dict get $placed $name]} {
            lappend faults "$name is [dict get $now $name], [dict get $placed $name] in the placed database"
        }
    }
    foreach name [lsort [dict keys $now]] {
        if {![dict exists $placed $name]} {
            lappend faults "$name ([dict get $now $name]) is not in the placed database"
        }
    }
    if {[dict size $placed] == 0} {
        lappend faults "the placed database holds no spare"
    }
    judge $faults "the [dict size $placed] spares and their masters as in the placed database"
}

puts "spare_check: $checks checks, $misses misses"
if {$misses} {
    puts "spare_check: FAIL"
    exit 1
}
puts "spare_check: PASS"
