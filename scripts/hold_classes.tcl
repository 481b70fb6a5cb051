# ============================================================================
# hold_classes.tcl : hold repair cells, their paths and clock arrivals
# ============================================================================

# HOLD_CORNERS names one corner (SS, TT or FF) or two (SS FF). With one, the
# session classifies every hold cell and times its endpoints. With two, it
# reads clock arrivals and the clk to axi_clk hold paths at HOLD_MEASURE only.

set corners $::env(HOLD_CORNERS)
set records [open $::env(HOLD_RECORDS) w]
set record_count 0

proc record {args} {
    puts $::records [join $args " "]
    incr ::record_count
}

proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

# -------------------------------------------------------------- views --
array set scene_of {SS slow TT typical FF fast}
if {[llength $corners] > 1} {
    define_corners {*}[lmap corner $corners {set scene_of($corner)}]
}
foreach corner $corners {
    foreach library $::env(HOLD_LIBS_$corner) {
        if {[llength $corners] > 1} {
            read_liberty -corner $scene_of($corner) $library
        } else {
            read_liberty $library
        }
    }
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] memory_clock_pins.tcl]
set unit [$block getDbUnitsPerMicron]

foreach corner $corners {
    if {[llength $corners] > 1} {
        read_spef -corner $scene_of($corner) $::env(HOLD_SPEF_$corner)
    } else {
        read_spef $::env(HOLD_SPEF_$corner)
    }
}

set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
sta::worst_slack_cmd min

if {[llength $corners] > 1} {
    set scene $scene_of($::env(HOLD_MEASURE))
    set scene_option [list -scenes [sta::find_scene $scene]]
} else {
    set scene default
    set scene_option {}
}
record SESSION [join $corners +] $scene

# A parasitics file that is cut short still reads without an error, so
# every driver with a load must carry parasitics. Unused port bits, memory
# outputs and the tree's dummy loads drive nothing and are let through.
# With two corners the report covers one of them, and read_spef -name
# would unbind the files from their corners, so each file is checked in
# its own one-corner session.
proc check_annotation {spef} {
    sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set lines [split [string trim $annotation] \n]
    if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> unannotated]} {
        error "report_parasitic_annotation gave no count of unannotated drivers: [lindex $lines 0]"
    }
    set names [lrange $lines 1 $unannotated]
    if {[llength $names] != $unannotated || [lsearch -regexp $names {^Found }] >= 0} {
        error "report_parasitic_annotation listed [llength $names] unannotated drivers, not $unannotated"
    }
    set loaded {}
    foreach line $names {
        set name [string trim $line]
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            set pin [[sta::top_instance] find_pin $name]
        }
        if {$pin eq "NULL"} {
            error "unannotated driver $name not found"
        }
        set net [$pin net]
        if {$net eq "NULL"} {
            continue
        }
        set loads [$net pin_iterator]
        while {[$loads has_next]} {
            if {[[$loads next] is_load]} {
                lappend loaded $name
                break
            }
        }
        $loads finish
    }
    if {[llength $loaded]} {
        error "[llength $loaded] loaded drivers have no parasitics in $spef, for example [lindex $loaded 0]"
    }
    record ANNOTATION $unannotated
}

check_annotation [join [lmap corner $corners {set ::env(HOLD_SPEF_$corner)}] " or "]

# ---------------------------------------------------------- cell kinds --
proc kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[info exists ::kinds($name)]} {
        return $::kinds($name)
    }
    if {[$master isBlock]} {
        set kind macro
    } elseif {[regexp {^(SDFH|DFFH|DFFL|DHL|DLL|ASYNC_DFF)} $name]} {
        set kind register
    } elseif {[string match ICG* $name]} {
        set kind gate
    } elseif {[string match TIE* $name]} {
        set kind tie
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
        set kind buffer
    } else {
        set kind logic
    }
    set ::kinds($name) $kind
    return $kind
}

proc is_hold {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

proc label {inst} {
    string map {\\ ""} [$inst getName]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Constant from a tie cell or from case analysis.
proc held {pin} {
    expr {[sta::pin_logic_value $pin] in {0 1} || [sta::pin_case_logic_value $pin] in {0 1}}
}

# ---------------------------------------------------------- top ports --
# An input port starts hold paths only if it has a clocked arrival.
# Resets without an input delay and the scan_mode case value start none.
set timed_ports [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set pin [[sta::top_instance] find_pin [$bterm getName]]
    if {$pin eq "NULL" || [sta::is_clock_src $pin] || [held $pin]} {
        continue
    }
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] min]
    if {$path ne "NULL" && $path ne "" && [regexp { \S+ [v^] } [$path tag]] && ![string match *unclocked* [$path tag]]} {
        dict set timed_ports [$bterm getName] 1
    }
}

proc constant {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    expr {$pin ne "NULL" && [held $pin]}
}

# ------------------------------------------------------------- sources --
# Startpoints behind a net, through logic and buffers: reg for registers
# and memories, and the names of timed input ports. Nets held constant by
# case analysis pass none.
proc sources {net} {
    set name [$net getName]
    if {[info exists ::sources_of($name)]} {
        return $::sources_of($name)
    }
    set ::sources_of($name) {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[dict exists $::timed_ports [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    set iterm [driver $net]
    if {$iterm ne "" && ![constant $iterm]} {
        set inst [$iterm getInst]
        switch [kind $inst] {
            register - macro {
                lappend found reg
            }
            buffer - logic {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend found {*}[sources [$input getNet]]
                    }
                }
            }
        }
    }
    set ::sources_of($name) [lsort -unique $found]
}

# --------------------------------------------------------------- sinks --
# Timing endpoints ahead of a net, through logic and buffers, each as
# {pin kind}: register, memory, gate (clock gate enable) or port.
proc sinks {net} {
    set name [$net getName]
    if {[info exists ::sinks_of($name)]} {
        return $::sinks_of($name)
    }
    set ::sinks_of($name) {}
    set found [dict create]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            dict set found [$bterm getName] port
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin "[label $inst]/[[$iterm getMTerm] getName]"
        switch [kind $inst] {
            register {
                dict set found $pin register
            }
            macro {
                dict set found $pin memory
            }
            gate {
                if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
                    dict set found $pin gate
                }
            }
            buffer - logic {
                set below [output_net $inst]
                if {$below ne "NULL"} {
                    dict for {sink sort} [sinks $below] {
                        dict set found $sink $sort
                    }
                }
            }
        }
    }
    set ::sinks_of($name) $found
}

# ------------------------------------------------------- clock groups --
# The group of a register is the clock gate it hangs under, or clk for
# the free tree.
proc group_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set iterm [driver $net]
        if {$iterm eq ""} {
            return none
        }
        set source [$iterm getInst]
        if {[kind $source] eq "gate"} {
            return [label $source]
        }
        if {[kind $source] ne "buffer"} {
            return none
        }
        set net [input_net $source]
    }
    return none
}

set axi_gate u_axi_clock_gate.u_icg
set group [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
    if {[kind $inst] eq "register"} {
        dict set group [label $inst] [group_of $inst]
        dict set registers [label $inst] $inst
    }
}

# ------------------------------------------------------------ scan hops --
# A hop runs from a register output through buffers only to the next
# scan flop's SI. Its hold cells are recorded against its capture pin.
set hop_of [dict create]
set hops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set capture "[label $inst]/SI"
    set net [[$inst findITerm SI] getNet]
    set chain {}
    set launch ""
    while {$net ne "NULL"} {
        set iterm [driver $net]
        if {$iterm eq ""} {
            break
        }
        set source [$iterm getInst]
        if {[kind $source] eq "register"} {
            set launch [label $source]
            break
        }
        if {[kind $source] ne "buffer"} {
            break
        }
        if {[is_hold $source]} {
            lappend chain [label $source]
        }
        set net [input_net $source]
    }
    if {$launch eq ""} {
        continue
    }
    set same [expr {[dict get $group $launch] eq [dict get $group [label $inst]]}]
    dict set hops $capture [list $launch $same]
    foreach cell $chain {
        dict set hop_of $cell $capture
    }
}
set same_group 0
dict for {capture hop} $hops {
    incr same_group [lindex $hop 1]
}
record HOPS [dict size $hops] $same_group [expr {[dict size $hops] - $same_group}]

if {[llength $corners] == 1} {

    # ---------------------------------------------------------- classes --
    # Precedence, first match: 1 input port behind the cell, 2 or 3 on a
    # scan hop, 4 memory pin ahead, 5 register to register.
    set endpoints [dict create]
    foreach inst [$block getInsts] {
        if {![is_hold $inst]} {
            continue
        }
        set name [label $inst]
        set master [$inst getMaster]
        set area [format %.4f [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]]
        set in [input_net $inst]
        set out [output_net $inst]
        set starts [expr {$in eq "NULL" ? {} : [sources $in]}]
        set ends [expr {$out eq "NULL" ? {} : [sinks $out]}]
        set class 0
        set reason ok
        set ports [lsearch -all -inline -not -exact $starts reg]
        if {[llength $ports]} {
            set class 1
        } elseif {[dict exists $hop_of $name]} {
            set capture [dict get $hop_of $name]
            set class [expr {[lindex [dict get $hops $capture] 1] ? 2 : 3}]
        } elseif {"memory" in [dict values $ends]} {
            set class 4
        } elseif {"reg" in $starts && [llength [dict filter $ends value register]] + [llength [dict filter $ends value gate]] > 0} {
            set class 5
        } elseif {"reg" ni $starts} {
            set reason no_start
        } elseif {[dict size $ends] == 0} {
            set reason no_endpoint
        } else {
            set reason output_port_only
        }
        record CELL $name $class [$master getName] $area $reason [expr {[llength $ports] ? [join $ports ,] : "-"}]
        switch $class {
            1 {
                dict for {pin sort} $ends {
                    dict set endpoints 1 $pin 1
                }
            }
            2 - 3 {
                dict set endpoints $class $capture 1
            }
            4 {
                dict for {pin sort} [dict filter $ends value memory] {
                    dict set endpoints 4 $pin 1
                }
            }
            5 {
                dict for {pin sort} $ends {
                    if {$sort in {register gate}} {
                        dict set endpoints 5 $pin 1
                    }
                }
            }
        }
    }
    set wanted [dict create]
    dict for {class pins} $endpoints {
        foreach pin [dict keys $pins] {
            record ENDPOINT $class $pin
            dict set wanted $pin 1
        }
    }

    # ------------------------------------------------------ other names --
    # Top-level cells named by the resizer and the flow, by prefix.
    set prefixes [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^([A-Za-z_]+?)_?[0-9]+$} [$inst getName]] && ![regexp {^(FILLER|TAP)} [$inst getName]]} {
            regsub {[0-9]+$} [$inst getName] {} prefix
            dict lappend prefixes $prefix [[$inst getMaster] getName]
        }
    }
    dict for {prefix masters} $prefixes {
        set tally {}
        foreach master [lsort -unique $masters] {
            lappend tally $master=[llength [lsearch -all $masters $master]]
        }
        record NAME $prefix [llength $masters] [join $tally ,]
    }

    # ------------------------------------------------------------ spares --
    set spare_cells 0
    set spare_flops 0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            set master [$inst getMaster]
            incr spare_cells
            incr spare_flops [expr {[kind $inst] eq "register"}]
            set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        }
    }
    record SPARES $spare_cells $spare_flops [format %.4f $spare_area]
}

# --------------------------------------------------------------- paths --
# Inserted delay of a path: arcs of its hold cells and the wires between
# two hold cells in a row. The wires to and from a run of hold cells stand
# for the net that was there before repair.
proc path_record {query path_end} {
    set points [get_property $path_end points]
    set inserted 0.0
    set cells {}
    set previous ""
    set previous_hold 0
    foreach point $points {
        set pin [get_full_name [$point pin]]
        set hold [regexp {^(hold[0-9]+)/} $pin -> cell]
        if {$hold && $previous_hold} {
            set inserted [expr {$inserted + [$point arrival] - $previous}]
        }
        if {$hold && [string match */Y $pin]} {
            lappend cells $cell
        }
        set previous [$point arrival]
        set previous_hold $hold
    }
    set start [get_full_name [get_property $path_end startpoint]]
    set clocks [lmap clock {startpoint_clock endpoint_clock} {
        set value [get_property $path_end $clock]
        expr {$value eq "" || $value eq "NULL" ? "-" : [get_name $value]}
    }]
    record PATH $query [get_full_name [$path_end pin]] [ps [$path_end slack]] [ps $inserted] \
        $start {*}$clocks [expr {[llength $cells] ? [join $cells ,] : "-"}]
}

proc worst_paths {query wanted args} {
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                          {*}$::scene_option {*}$args] {
        if {$wanted ne "" && ![dict exists $wanted [get_full_name [$path_end pin]]]} {
            continue
        }
        path_record $query $path_end
    }
}

if {[llength $corners] == 1} {
    # worst: every endpoint's worst hold path. port: from input ports only.
    # register: from registers and memories only.
    worst_paths worst $wanted
    worst_paths port $wanted -from [all_inputs -no_clocks]
    # The timer's register list may leave the memories out, so their clock
    # pins are taken from Liberty (memory_clock_pins.tcl).
    set launch_pins [sta::all_registers -clock_pins]
    foreach name [memory_clock_pins $block] {
        lappend launch_pins [sta::find_pin $name]
    }
    worst_paths register $wanted -from $launch_pins

    # Worst hold slack of any path from each timed input port.
    dict for {port timed} $timed_ports {
        set slack [sta::time_ui_sta [get_property [get_ports $port] slack_min]]
        if {abs($slack) < 1e-6} {
            record PORT $port [ps $slack]
        }
    }
}
# flow.sdc times the AXI registers on clk (axi_registers) and defines no
# axi_clk. The crossing then takes every hold path into them from clk.
if {[llength [get_clocks -quiet axi_clk]]} {
    worst_paths crossing "" -from [get_clocks clk] -to [get_clocks axi_clk]
} else {
    worst_paths crossing "" -from [get_clocks clk] -to $::axi_registers
}

# ------------------------------------------------------ clock arrivals --
# Early and late arrival of the rising edge at a register clock pin, at
# the measured scene only.
proc arrivals_at {inst} {
    set pin [sta::find_pin "[$inst getName]/CLK"]
    set times {}
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock] && $scene eq $::scene} {
                set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
                dict set times $side [expr {[dict exists $times $side]
                    ? [tcl::mathfunc::$side $time [dict get $times $side]] : $time}]
            }
        }
        $paths finish
    }
    if {[dict size $times] != 2} {
        return ""
    }
    list [dict get $times min] [dict get $times max]
}

foreach label {axi_clk clk} gate_name [list $axi_gate clk] {
    set members [lsort [dict keys [dict filter $group value $gate_name]]]
    set count [llength $members]
    set early 0.0
    set late 0.0
    set timed 0
    set shown [lsort -unique -integer [list 0 [expr {$count / 4}] [expr {$count / 2}] [expr {3 * $count / 4}] [expr {$count - 1}]]]
    foreach index [lsearch -all $members *] {
        set name [lindex $members $index]
        set times [arrivals_at [dict get $registers $name]]
        if {$times eq ""} {
            continue
        }
        set early [expr {$early + [lindex $times 0]}]
        set late [expr {$late + [lindex $times 1]}]
        incr timed
        if {$index in $shown} {
            record ARRIVAL $label $name/CLK [ps [lindex $times 0]] [ps [lindex $times 1]]
        }
    }
    if {$timed == 0} {
        error "no register of $label has a propagated clock at $scene"
    }
    record MEAN $label $timed [ps [expr {$early / $timed}]] [ps [expr {$late / $timed}]]
}

record DONE [expr {$record_count + 1}]
close $records
puts "hold_classes: session [join $corners +] done"
