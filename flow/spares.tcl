# ============================================================================
# spares.tcl : spare cell groups for metal-only changes
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set unit  [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_PLACE_REACH_UM) * $unit}]

# ------------------------------------------------------- group contents --
# function, master, tie of its inputs. The kit has no 2:1 mux cell, so the
# mux is an AO22x1 whose select takes the group's second inverter.
set group_cells {
    nand2  NAND2x1_ASAP7_75t_R  hi
    nor2   NOR2x1_ASAP7_75t_R   lo
    and2   AND2x2_ASAP7_75t_R   hi
    or2    OR2x2_ASAP7_75t_R    lo
    inv0   INVx1_ASAP7_75t_R    lo
    inv1   INVx1_ASAP7_75t_R    lo
    buf    BUFx2_ASAP7_75t_R    lo
    mux    AO22x1_ASAP7_75t_R   lo
    aoi22  AOI22x1_ASAP7_75t_R  hi
    xor2   XOR2x1_ASAP7_75t_R   lo
    flop0  SDFHx1_ASAP7_75t_R   lo
    flop1  SDFHx1_ASAP7_75t_R   lo
    tiehi  TIEHIx1_ASAP7_75t_R  -
    tielo  TIELOx1_ASAP7_75t_R  -
}
set ::spare_width 0
foreach {function master_name tie} $group_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 1010 "spares: no master $master_name"
    }
    set ::spare_width [expr {$::spare_width + [$master getWidth]}]
}

# ----------------------------------------------------- standard-cell area --
set ::spare_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row]
}
if {[llength $::spare_rows] == 0} {
    utl::error FLW 1011 "spares: the block has no rows"
}

# The row position nearest to a point for a group centred there.
proc spare_site {x y} {
        set best ""
    set best_distance inf
    foreach entry $::spare_rows {
        lassign $entry x0 y0 x1 y1 row
        if {$x1 - $x0 < $::spare_width} {
            continue
        }
        set cx [expr {min(max($x - $::spare_width / 2, $x0), $x1 - $::spare_width)}]
        set cy [expr {min(max($y, $y0), $y1)}]
        set distance [expr {hypot($cx + $::spare_width / 2 - $x, $cy - $y)}]
        if {$distance < $best_distance} {
            set step [[$row getSite] getWidth]
            set site_x [expr {$x0 + (($cx - $x0) / $step) * $step}]
            set best [list $site_x $y0 $row]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 1012 "spares: no row holds a group near ($x, $y)"
    }
    return $best
}

# ----------------------------------------------------------- group places --
# A grid whose cells are at most 2 x reach / sqrt(2) on a side puts every
# point of the core within reach of a cell centre.
set core [$block getCoreArea]
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set pitch [expr {$reach * sqrt(2.0)}]
set columns [expr {int(ceil($core_width / $pitch))}]
set lines   [expr {int(ceil($core_height / $pitch))}]
set ::spare_places {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * $core_width / $columns}]
        set y [expr {[$core yMin] + ($line + 0.5) * $core_height / $lines}]
        lappend ::spare_places [spare_site [expr {round($x)}] [expr {round($y)}]]
    }
}

# Register and interrupt changes land in the register block and the degrade
# controller, so each gets two more groups either side of its cells' centre.
foreach module $::env(SPARE_DENSE_MODULES) {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$block getInsts] {
        if {[string match "$module.*" [$inst getName]]} {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 1013 "spares: no cell of $module"
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    foreach offset {-1 1} {
        set x [expr {round($centre_x + $offset * $reach / 3.0)}]
        lappend ::spare_places [spare_site $x [expr {round($centre_y)}]]
    }
    utl::info FLW 1014 [format "spares: %s centre (%.1f, %.1f) um" $module \
        [expr {$centre_x / $unit}] [expr {$centre_y / $unit}]]
}

# ---------------------------------------------------------------- coverage --
# Row points left out of reach where grid places fell on a memory get a
# group of their own, the farthest first.
proc spare_distance {x y} {
        set nearest inf
    foreach place $::spare_places {
        lassign $place px py
        set nearest [expr {min($nearest, hypot($px + $::spare_width / 2 - $x, $py - $y))}]
    }
    return $nearest
}

set sample [expr {2 * $unit}]
while {1} {
    set worst 0
    set worst_point {}
    foreach entry $::spare_rows {
        lassign $entry x0 y0 x1 y1
        if {($y0 / [expr {$y1 - $y0}]) % 4 != 0} {
            continue
        }
        for {set x $x0} {$x <= $x1} {incr x $sample} {
            set distance [spare_distance $x $y0]
            if {$distance > $worst} {
                set worst $distance
                set worst_point [list $x $y0]
            }
        }
    }
    if {$worst <= $reach} {
        break
    }
    lappend ::spare_places [spare_site {*}$worst_point]
}
utl::info FLW 1015 [format "spares: %d groups, every sampled row point within %.1f um" \
    [llength $::spare_places] [expr {$worst / $unit}]]

# ----------------------------------------------------------------- groups --
set group 0
foreach place $::spare_places {
    lassign $place x y row
    set prefix [format spare_g%02d $group]
    set high [odb::dbNet_create $block ${prefix}_hi]
    set low  [odb::dbNet_create $block ${prefix}_lo]
    foreach {function master_name tie} $group_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$function]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        switch $function {
            tiehi   { [$inst findITerm H] connect $high }
            tielo   { [$inst findITerm L] connect $low }
            default {
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm isInputSignal]} {
                        $iterm connect [expr {$tie eq "hi" ? $high : $low}]
                    }
                }
            }
        }
    }
    incr group
}

# ------------------------------------------------------------ dont_touch --
# global_connect skips dont_touch cells, so supplies come first. A
# dont_touch flop stops the tree builder (ODB-0370): the flops stay free,
# with every input tied.
global_connect
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_g\d+_(hi|lo)$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}
set row_height [expr {[lindex $::spare_rows 0 3] - [lindex $::spare_rows 0 1]}]
utl::info FLW 1016 [format "spares: %d groups of %d cells, %.3f um2 each" \
    $group [expr {[llength $group_cells] / 3}] [expr {double($::spare_width) * $row_height / $unit / $unit}]]
