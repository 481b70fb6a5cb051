# ============================================================================
# place_report.tcl : slow-corner timing and picture after placement
# ============================================================================

set platform $::env(FLOW_PLATFORM)
set report   $::env(FLOW_REPORT)

# ------------------------------------------------------------- views --
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R}VT_SS_nldm_2*.lib*] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(FLOW_ODB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# --------------------------------------------------------- summaries --
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^([^./]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

set out [open $report w]
puts $out "corner       SS, 0.63 V, 100 C, derates and uncertainty from [file tail $::env(FLOW_SDC)]"
puts $out [format "wns_ns       %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $out [format "tns_ns       %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $out [format "hold_wns_ns  %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]

set block [ord::get_db_block]
set instances 0
set area 0.0
set unit [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr instances
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}
set core [$block getCoreArea]
puts $out [format "cells        %d" $instances]
puts $out [format "cell_area    %.1f um2" $area]
puts $out [format "core         %.2f x %.2f um" \
    [expr {double([$core dx]) / $unit}] [expr {double([$core dy]) / $unit}]]

# ------------------------------------------------------ worst paths --
proc slack_ns {path} {
    expr {[sta::time_ui_sta [get_property $path slack]] * 1e9}
}

puts $out "\nWorst five endpoints (setup, slow corner)"
puts $out [format "%-9s %-60s %s" slack_ns startpoint endpoint]
set paths [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
set paths [lrange [lsort -real -command {apply {{a b} {expr {[slack_ns $a] < [slack_ns $b] ? -1 : 1}}}} $paths] 0 4]
set worst_endpoint ""
foreach path $paths {
    puts $out [format "%-9.3f %-60s %s" [slack_ns $path] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$worst_endpoint eq ""} {
        set worst_endpoint [get_full_name [get_property $path endpoint]]
    }
}

# Path ends of one search are freed by the next, so only names are kept.

# Failing endpoints grouped by the units at both ends.
set failing [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
set groups [dict create]
foreach path $failing {
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    set slack [slack_ns $path]
    if {[dict exists $groups $key]} {
        lassign [dict get $groups $key] count worst
        dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
    } else {
        dict set groups $key [list 1 $slack]
    }
}
puts $out "\nFailing endpoints by unit ([llength $failing] counted, at most 5000 a path group)"
puts $out [format "%-50s %8s %9s" path endpoints worst_ns]
foreach key [lsort [dict keys $groups]] {
    lassign [dict get $groups $key] count worst
    puts $out [format "%-50s %8d %9.3f" $key $count $worst]
}

# Cells and area by unit.
set units [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set group top
    regexp {^(u_[^.]+)\.} [$inst getName] -> group
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[dict exists $units $group]} {
        lassign [dict get $units $group] count total
        dict set units $group [list [incr count] [expr {$total + $cell_area}]]
    } else {
        dict set units $group [list 1 $cell_area]
    }
}
puts $out "\nPlaced cells by unit (buffers that the flow adds count as top)"
puts $out [format "%-20s %8s %10s" unit cells area_um2]
foreach group [lsort [dict keys $units]] {
    lassign [dict get $units $group] count total
    puts $out [format "%-20s %8d %10.1f" $group $count $total]
}

puts $out "\nWorst path in detail"
close $out
if {$worst_endpoint ne ""} {
    set target [get_ports -quiet $worst_endpoint]
    if {![llength $target]} {
        set target [get_pins $worst_endpoint]
    }
    report_checks -path_delay max -to $target \
        -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $report
}

# ---------------------------------------------------------- picture --
# Outlines by unit for place_picture.py; the GUI cannot save images here.
if {[info exists ::env(FLOW_OUTLINES)]} {
    set out [open $::env(FLOW_OUTLINES) w]
    set die [$block getDieArea]
    puts $out "die die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $unit"
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set kind macro
        } elseif {[string match TAPCELL* [$master getName]]} {
            continue
        } else {
            set kind cell
        }
        set group top
        regexp {^(u_[^.]+)\.} [$inst getName] -> group
        puts $out "$kind $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                puts $out "pin [$bterm getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            }
        }
    }
    close $out
}
