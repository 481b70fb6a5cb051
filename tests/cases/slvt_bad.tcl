# ============================================================================
# slvt_bad.tcl : placed database with one SLVT cell, for slvt_check
# ============================================================================

# Usage: CASE_IN=3_place.odb CASE_OUT=bad.odb openroad -exit tests/cases/slvt_bad.tcl

read_db $::env(CASE_IN)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Spare cells are dont_touch, so the first other inverter is taken.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "INVx1_ASAP7_75t_R" && ![$inst isDoNotTouch]} {
        $inst swapMaster [[ord::get_db] findMaster INVx1_ASAP7_75t_SL]
        puts "slvt_bad: [$inst getName] is now INVx1_ASAP7_75t_SL"
        break
    }
}
write_db $::env(CASE_OUT)
