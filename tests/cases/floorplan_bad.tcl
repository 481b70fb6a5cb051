# ============================================================================
# floorplan_bad.tcl : placed database with floorplan faults for floorplan_check
# ============================================================================

# Usage: CASE_IN=3_place.odb CASE_OUT=bad.odb openroad -exit tests/cases/floorplan_bad.tcl
# Turns one replay memory to MY, so its pins face east, moves the first
# transmit lane pin to the north edge, cuts scan chain 2 from its
# scan_out port, and widens the die by 2 um. floorplan_check must report
# all four.

read_db $::env(CASE_IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
        break
    }
}

set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
place_pin -pin_name {pcs_tx_data[0]} -layer M5 -pin_size {0.024 0.384} -force_to_die_boundary \
    -location [list [expr {0.012 + 0.048 * 200}] [expr {double([$die yMax]) / $unit}]]

set port_net [[$block findBTerm {scan_out[2]}] getNet]
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
        $iterm disconnect
    }
}

$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 2 * $unit}] [$die yMax]]

write_db $::env(CASE_OUT)
