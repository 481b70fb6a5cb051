# ============================================================================
# macros.tcl : replay and receive memory placement
# ============================================================================

set ::macro_block [ord::get_db_block]
set ::macro_unit  [$::macro_block getDbUnitsPerMicron]
set core [$::macro_block getCoreArea]
set core_left   [expr {double([$core xMin]) / $::macro_unit}]
set core_bottom [expr {double([$core yMin]) / $::macro_unit}]
set core_right  [expr {double([$core xMax]) / $::macro_unit}]
set core_top    [expr {double([$core yMax]) / $::macro_unit}]
set core_width  [expr {$core_right - $core_left}]

# ------------------------------------------------------------- settings --
set halo            2.0
set transmit_share  0.55
set receive_columns 4
set site_width      0.054

proc macro_instances {master_name} {
    set found {}
    foreach inst [$::macro_block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $::macro_unit}] [expr {double([$master getHeight]) / $::macro_unit}]
}

proc macro_place {inst x y} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    $inst setPlacementStatus FIRM
}

# Rounds down to the placement site in x, and in y to the M4 pitch that
# puts the memories' pins on track. Both lie on the manufacturing grid.
proc macro_snap {value} {
    expr {floor($value / $::macro_site + 1e-9) * $::macro_site}
}
proc macro_snap_y {value} {
    expr {floor($value / $::macro_track + 1e-9) * $::macro_track}
}
set ::macro_site  $site_width
set ::macro_track 0.048

# ------------------------------------------------------ transmit part --
# The replay banks stand along the north edge of the west part, in bit
# order from the west. Each keeps a channel on its west (pin) side for its
# own slice of the transmit pipeline.
set transmit_right [macro_snap [expr {$core_left + $transmit_share * $core_width}]]
set replay [macro_instances fakeram_256x128]
if {[llength $replay] != 4} {
    utl::error FLW 931 "expected 4 replay memories, found [llength $replay]"
}
set replay_pitch [expr {($transmit_right - $core_left) / 4.0}]
set index 0
foreach inst $replay {
    lassign [macro_size $inst] width height
    set x [macro_snap [expr {$core_left + ($index + 1) * $replay_pitch - $width}]]
    set y [macro_snap_y [expr {$core_top - $height}]]
    macro_place $inst $x $y
    incr index
}
set replay_channel [expr {$replay_pitch - $width - 2 * $halo}]

# ------------------------------------------------------- receive part --
# The receive buffer fills the north of the east part in four columns of
# two, each column with its channel on the west (pin) side.
set receive [macro_instances fakeregfile_128x64]
if {[llength $receive] != 8} {
    utl::error FLW 932 "expected 8 receive memories, found [llength $receive]"
}
set receive_pitch [expr {($core_right - $transmit_right) / double($receive_columns)}]
# The lower memory of a column is placed from the snapped upper one, so
# that the two keep two full halos apart.
set index 0
foreach inst $receive {
    lassign [macro_size $inst] width height
    set column [expr {$index / 2}]
    set x [macro_snap [expr {$transmit_right + ($column + 1) * $receive_pitch - $width}]]
    if {$index % 2 == 0} {
        set y [macro_snap_y [expr {$core_top - $height}]]
    } else {
        set y [macro_snap_y [expr {$y - 2 * $halo - $height}]]
    }
    macro_place $inst $x $y
    incr index
}
set receive_channel [expr {$receive_pitch - $width - 2 * $halo}]

utl::info FLW 933 [format "Macros: transmit part %.2f um wide, replay channels %.2f um, receive channels %.2f um." \
    [expr {$transmit_right - $core_left}] $replay_channel $receive_channel]
if {$receive_channel < 10.0 || $replay_channel < 10.0} {
    utl::warn FLW 934 "macro channels under 10 um: the core is too narrow for this floorplan"
}
