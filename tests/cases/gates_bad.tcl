# ============================================================================
# gates_bad.tcl : placed database with an open supply and a stuck clock gate
# ============================================================================

# Usage: CASE_IN=3_place.odb CASE_OUT=bad.odb openroad -exit tests/cases/gates_bad.tcl
# One cell loses its VDD, and one synthesised clock gate gets its enable
# tied high, which leaves its registers untimed. gates.tcl must report both.

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Spare cells are dont_touch, so the first other inverter is taken.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "INVx1_ASAP7_75t_R" && ![$inst isDoNotTouch]} {
        [$inst findITerm VDD] disconnect
        break
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R] stuck_enable_tie]
        set net [odb::dbNet_create $block stuck_enable]
        [$tie findITerm H] connect $net
        [$inst findITerm ENA] disconnect
        [$inst findITerm ENA] connect $net
        lassign [$inst getLocation] x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        foreach pin {VDD VSS} {
            [$tie findITerm $pin] connect [$block findNet $pin]
        }
        break
    }
}
write_db $::env(CASE_OUT)
