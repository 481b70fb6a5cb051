# ============================================================================
# scan_stitch.tcl : stitch scan chains by placed location
# ============================================================================

set ::stitch_block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set max_length  $::env(SCAN_MAX_LENGTH)

# --------------------------------------------------------- scan flops --
set flops {}
foreach inst [$::stitch_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        utl::error FLW 911 "[$inst getName] is stitched already"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set total [llength $flops]
if {$total == 0} {
    utl::error FLW 912 "no scan flop to stitch"
}
set length [expr {($total + $chain_count - 1) / $chain_count}]
if {$length > $max_length} {
    utl::error FLW 913 "$total scan flops need chains of $length, over $max_length"
}

# ------------------------------------------------------------ ordering --
# Each chain takes a band of equal count by height and runs west along its
# upper half and back east along its lower half, so that both ends lie by
# the scan ports on the east edge.
set flops [lsort -integer -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    lappend chains [concat $upper $lower]
}

# ---------------------------------------------------------- port nets --
# Returns the net that the port's input buffer drives, or makes one. New
# cells and nets are named by chain number, since brackets inside a name
# are escaped differently by the netlist and the parasitics writers.
proc scan_input_net {chain near} {
    set bterm [$::stitch_block findBTerm scan_in\[$chain\]]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getType] eq "CORE" && [string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    set buffer [scan_buffer scan_in_buffer_$chain scan_in_buffered_$chain $near]
    [$buffer findITerm A] connect $net
    return [[$buffer findITerm Y] getNet]
}

# Makes a placed port buffer with a new net on its output.
proc scan_buffer {name net_name near} {
    set buffer [odb::dbInst_create $::stitch_block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    [$buffer findITerm Y] connect [odb::dbNet_create $::stitch_block $net_name]
    $buffer setLocation {*}$near
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Frees the output port from its tie. Returns the input pin of the port's
# buffer, which is made when the port had only a tie, so that no port meets
# a flop without a buffer between them.
proc scan_output_pin {chain near} {
    set bterm [$::stitch_block findBTerm scan_out\[$chain\]]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set input [$inst findITerm A]
            set tie [$input getNet]
            $input disconnect
            scan_drop_tie $tie
            return $input
        }
        if {[string match TIE* $master]} {
            $bterm disconnect
            scan_drop_tie $net
            set buffer [scan_buffer scan_out_buffer_$chain scan_out_$chain $near]
            $bterm connect [[$buffer findITerm Y] getNet]
            return [$buffer findITerm A]
        }
    }
    utl::error FLW 914 "scan_out\[$chain\] has no tie or buffer to replace"
}

proc scan_drop_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}

# ----------------------------------------------------------- stitching --
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach members $chains {
    lassign [lindex $members 0] first x y
    set previous [scan_input_net $chain [list $x $y]]
    set link 0
    foreach member $members {
        set inst [lindex $member 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $::stitch_block scan_link_${chain}_$link]
            [$inst findITerm QN] connect $previous
        }
        incr link
    }
    lassign [lindex $members end] last x y
    [scan_output_pin $chain [list $x $y]] connect $previous
    puts $report "chain $chain length [llength $members] first [[lindex $members 0 0] getName] last [[lindex $members end 0] getName]"
    incr chain
}
close $report
utl::info FLW 915 "Scan: $total flops stitched into $chain_count chains of at most $length."

# ------------------------------------------------------- static nets --
# Repeaters on the scan_mode net, which repair skips (static_nets.tcl).
source [file join [file dirname [file normalize [info script]]] static_nets.tcl]
