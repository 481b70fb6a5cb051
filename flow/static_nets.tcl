# ============================================================================
# static_nets.tcl : repeaters on port nets held constant by case analysis
# ============================================================================

# scan_mode is constant in every mode, so neither buffer_ports nor
# repair_design touches its net, and the port drove a 230 um wire to the
# AXI reset synchroniser at the west edge: 444.9 ps of slew there against
# the limit of 320 (sign-off run of pass-2). Each load farther than the
# repeater pitch from the port gets a chain of buffers along the straight
# line, one each pitch, the first beside the load. They are made in the
# database, as the scan buffers are (scan_stitch.tcl), and legalised with
# the rest.

set ::static_pitch  $::env(STATIC_REPEATER_PITCH_UM)
set ::static_master BUFx4_ASAP7_75t_R
set ::static_count  0

proc static_repeaters {port_name} {
    set block  [ord::get_db_block]
    set unit   [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::static_master]
    set bterm [$block findBTerm $port_name]
    set box   [$bterm getBBox]
    set px [expr {double([$box xMin] + [$box xMax]) / 2 / $unit}]
    set py [expr {double([$box yMin] + [$box yMax]) / 2 / $unit}]
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] ok lx ly
        set lx [expr {double($lx) / $unit}]
        set ly [expr {double($ly) / $unit}]
        set length [expr {abs($px - $lx) + abs($py - $ly)}]
        if {$length <= $::static_pitch} {
            continue
        }
        # Buffers from the load back towards the port, the first beside the
        # load and each driving the one placed before it.
        set steps [expr {int(ceil($length / $::static_pitch))}]
        set load $iterm
        for {set step 0} {$step < $steps} {incr step} {
            set fraction [expr {double($step) / $steps}]
            set x [expr {$lx + ($px - $lx) * $fraction}]
            set y [expr {$ly + ($py - $ly) * $fraction}]
            incr ::static_count
            set buffer [odb::dbInst_create $block $master static_repeater_$::static_count]
            set net [$load getNet]
            $load disconnect
            $load connect [odb::dbNet_create $block static_net_$::static_count]
            [$buffer findITerm Y] connect [$load getNet]
            [$buffer findITerm A] connect $net
            $buffer setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
            $buffer setPlacementStatus PLACED
            set load [$buffer findITerm A]
        }
    }
    utl::info FLW 916 "Static net $port_name: $::static_count repeaters so far"
}

static_repeaters scan_mode
