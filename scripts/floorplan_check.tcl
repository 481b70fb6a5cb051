# ============================================================================
# floorplan_check.tcl : placed design against floorplan and scan targets
# ============================================================================

read_db $::env(CHECK_ODB)
set block  [ord::get_db_block]
set unit   [$block getDbUnitsPerMicron]
set misses 0
set checks 0

proc miss {text} {
    puts "MISS  $text"
    incr ::misses
}

proc held {text} {
    puts "ok    $text"
}

proc um {value} {
    expr {double($value) / $::unit}
}

# Flow settings, read from the flow's own configuration.
# A file that it includes from the same folder is read too.
set settings [dict create]
set config_files [list $::env(CHECK_CONFIG)]
while {[llength $config_files]} {
    set handle [open [lindex $config_files 0]]
    set folder [file dirname [lindex $config_files 0]]
    set config_files [lrange $config_files 1 end]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        } elseif {[regexp {^\s*include\s+\S*/([\w.]+\.mk)\s*$} $line -> name]} {
            lappend config_files [file join $folder $name]
        }
    }
    close $handle
}

proc setting {name} {
    if {![dict exists $::settings $name]} {
        miss "setting $name is missing"
        return ""
    }
    dict get $::settings $name
}

# ----------------------------------------------------------- settings --
incr checks
if {[setting CORE_UTILIZATION] == 56 && [setting CORE_ASPECT_RATIO] == 0.4920} {
    held "CORE_UTILIZATION 56 and CORE_ASPECT_RATIO 0.4920"
} else {
    miss "CORE_UTILIZATION [setting CORE_UTILIZATION], CORE_ASPECT_RATIO [setting CORE_ASPECT_RATIO]: 56 and 0.4920 expected"
}
incr checks
if {[setting MAX_ROUTING_LAYER] eq "M7" && [setting MACRO_PLACE_HALO] eq "2 2"} {
    held "MAX_ROUTING_LAYER M7, MACRO_PLACE_HALO 2 2"
} else {
    miss "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], MACRO_PLACE_HALO [setting MACRO_PLACE_HALO]: M7 and 2 2 expected"
}

incr checks
if {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MIN_CLK_ROUTING_LAYER] eq "M5"} {
    held "signals on M2 to M7, clocks on M5 to M7"
} else {
    miss "MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER], MIN_CLK_ROUTING_LAYER [setting MIN_CLK_ROUTING_LAYER]: M2 and M5 expected"
}

# ------------------------------------------------------------ outline --
set core [$block getCoreArea]
set die  [$block getDieArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
incr checks
set ratio [expr {$die_width / $die_height}]
if {abs($ratio - 2.0) <= 0.01} {
    held [format "die %.2f x %.2f um, 2:1 with its long edge south" $die_width $die_height]
} else {
    miss [format "die %.2f x %.2f um is not 2:1 with its long edge south" $die_width $die_height]
}

set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
incr checks
if {$utilization >= 50.0 && $utilization <= 70.0} {
    held [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
} else {
    miss [format "utilization %.1f%% lies outside 50 to 70%%" $utilization]
}

# ------------------------------------------------------------- macros --
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set halo 2.0
set transmit_right [expr {[um [$core xMin]] + 0.55 * $core_width + 1.0}]
set macro_faults 0
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
        miss "$name is [$inst getOrient], not R0 with its pins west"
        incr macro_faults
    }
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        miss "$name is not fixed"
        incr macro_faults
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        miss "$name leaves the core"
        incr macro_faults
    }
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128" && [um [$core yMax]] - [um [$box yMax]] > 2.0} {
        miss "$name is not on the north edge"
        incr macro_faults
    }
    if {$master eq "fakeregfile_128x64" && [um [$core yMax]] - [um [$box yMin]] > 76.0} {
        miss "$name reaches below the north 76 um"
        incr macro_faults
    }
    if {$master eq "fakeram_256x128" && [um [$box xMax]] > $transmit_right} {
        miss "$name lies outside the transmit part"
        incr macro_faults
    }
    if {$master eq "fakeregfile_128x64" && [um [$box xMin]] < $transmit_right - 1.0} {
        miss "$name lies outside the receive part"
        incr macro_faults
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        set gap [expr {max([um [$b xMin]] - [um [$a xMax]], [um [$a xMin]] - [um [$b xMax]], [um [$b yMin]] - [um [$a yMax]], [um [$a yMin]] - [um [$b yMax]])}]
        if {$gap < 2 * $halo - 0.001} {
            miss "[$first getName] and [$second getName] stand [format %.2f $gap] um apart, under two halos"
            incr macro_faults
        }
    }
}
incr checks
if {[llength $macros] == 12 && $macro_faults == 0} {
    held "12 macros, R0, fixed, in their parts along the north edge, inside the core and two halos apart"
} elseif {[llength $macros] != 12} {
    miss "[llength $macros] macros, 12 expected"
}

# Keep-out: no standard cell within the halo of a macro.
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        set keep [expr {int($halo * $unit) - 1}]
        if {[$cell xMax] > [$box xMin] - $keep && [$cell xMin] < [$box xMax] + $keep && [$cell yMax] > [$box yMin] - $keep && [$cell yMin] < [$box yMax] + $keep} {
            incr intruders
            if {$intruders <= 5} {
                puts "      [$inst getName] lies within the halo of [$macro getName]"
            }
        }
    }
}
incr checks
if {$intruders == 0} {
    held "no cell inside a macro's 2 um halo"
} else {
    miss "$intruders cells inside macro halos"
}

# --------------------------------------------------------------- pins --
set die_middle [expr {([um [$die xMin]] + [um [$die xMax]]) / 2.0}]
set pin_faults 0
set pin_count 0
set lane_x [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    set box ""
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set box $shape
            set layer [[$shape getTechLayer] getName]
        }
    }
    if {$box eq ""} {
        miss "$name has no pin shape"
        incr pin_faults
        continue
    }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set side unknown
    if {$y <= [um [$die yMin]] + 1.0} { set side south }
    if {$y >= [um [$die yMax]] - 1.0} { set side north }
    if {$x <= [um [$die xMin]] + 1.0} { set side west }
    if {$x >= [um [$die xMax]] - 1.0} { set side east }
    set half [expr {$x < $die_middle ? "west" : "east"}]
    switch -glob $name {
        pcs_tx_*                   {set want "south west"}
        pcs_rx_* - pcs_lane_ok*    {set want "south east"}
        sw_tx_*                    {set want "north west"}
        sw_rx_*                    {set want "north east"}
        s_axi_* - axi_*            {set want "west any"}
        clk - rst_n - scan_*       {set want "east any"}
        default                    {set want "none any"}
    }
    lassign $want want_side want_half
    if {$side ne $want_side || ($want_half ne "any" && $half ne $want_half)} {
        miss "$name lies on the $side edge, $half half; $want expected"
        incr pin_faults
    }
    if {[regexp {^M([0-9])$} $layer -> level] && $level > 7} {
        miss "$name is on $layer, above M7"
        incr pin_faults
    }
    if {[regexp {^pcs_tx_data\[([0-9]+)\]$} $name -> bit]} {
        dict lappend lane_x [expr {$bit / 64}] $x
    }
}
set previous -1e9
foreach lane [lsort -integer [dict keys $lane_x]] {
    set positions [lsort -real [dict get $lane_x $lane]]
    if {[lindex $positions 0] < $previous} {
        miss "transmit lane $lane starts west of lane [expr {$lane - 1}]"
        incr pin_faults
    }
    set previous [lindex $positions end]
}
incr checks
if {$pin_faults == 0 && $pin_count > 0} {
    held "$pin_count signal pins on their edges, lanes in order, none above M7"
}

# Supply pins on M9 only.
set supply_layers {}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        miss "no $net block pin"
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            lappend supply_layers [[$shape getTechLayer] getName]
        }
    }
}
incr checks
if {[lsort -unique $supply_layers] eq "M9"} {
    held "supply pins on M9"
} else {
    miss "supply pins on [lsort -unique $supply_layers], M9 expected"
}

# --------------------------------------------------------------- scan --
# Chains are traced from each scan_in port through buffers, inverters,
# lockup latches and scan flops to a scan_out port. From a net on the
# chain, the next scan flop's SI is looked for breadth first through
# buffers, inverters and latches (D to Q), since a flop's QN can also feed
# functional buffers beside the chain. An SI pin is driven only by the
# chain, so the first one found is the next flop.
proc next_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Returns {flop_inst ""} for the next scan flop, {"" port_net} when the
# chain's scan_out port is reached first, or {"" ""} when neither is.
proc next_on_chain {net chain} {
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                return [list "" $net]
            }
        }
        set below {}
        foreach iterm [next_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                return [list $inst ""]
            }
            set output ""
            if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
                set output Y
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                set output Q
            }
            if {$output ne "" && [[$inst findITerm $output] getNet] ne "NULL"} {
                lappend below [[$inst findITerm $output] getNet]
            }
        }
        lappend pending {*}$below
        if {[dict size $seen] > 64} {
            break
        }
    }
    return [list "" ""]
}

set chain_count [setting SCAN_CHAINS]
set max_length [setting SCAN_MAX_LENGTH]
set stitched [dict create]
set chain_faults 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        miss "no port scan_in\[$chain\]"
        incr chain_faults
        continue
    }
    set net [$port getNet]
    set length 0
    set ended 0
    while {$net ne "NULL"} {
        lassign [next_on_chain $net $chain] flop port_net
        if {$port_net ne ""} {
            set ended 1
            break
        }
        if {$flop eq ""} {
            break
        }
        dict set stitched [$flop getName] $chain
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$length > 100000} {
            break
        }
    }
    if {!$ended} {
        miss "chain $chain does not reach scan_out\[$chain\] (traced $length flops)"
        incr chain_faults
    } elseif {$length > $max_length || $length == 0} {
        miss "chain $chain holds $length flops, limit $max_length"
        incr chain_faults
    }
}
set scan_flops 0
set plain_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        if {[string match SDFH* $master] || [string match DFF* $master]} {
            incr spare_flops
        }
        continue
    }
    if {[string match SDFH* $master]} {
        incr scan_flops
        if {![dict exists $stitched [$inst getName]]} {
            incr chain_faults
            if {$chain_faults <= 5} {
                miss "[$inst getName] is on no chain"
            }
        }
    } elseif {[string match DFF* $master]} {
        lappend plain_flops [$inst getName]
    }
}
foreach name $plain_flops {
    if {![string match u_rst_sync.* $name] && ![string match u_axi_rst_sync.* $name]} {
        miss "$name is a plain flop outside the reset synchronisers"
        incr chain_faults
    }
}
puts "      $spare_flops spare flops (spare_*) set aside, on no chain by design"
incr checks
if {$chain_faults == 0} {
    held "$chain_count chains hold all $scan_flops scan flops, none over $max_length; [llength $plain_flops] synchroniser flops kept plain"
}

puts "floorplan_check: $checks checks, $misses misses"
if {$misses} {
    puts "floorplan_check: FAIL"
    exit 1
}
puts "floorplan_check: PASS"
