# ============================================================================
# place_connect.tcl : supply pins of cells added during placement
# ============================================================================

# Port buffers, scan buffers and repair buffers arrive after the grid was
# built; the global connection rules stored with it take them in here.
global_connect

set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    utl::error FLW 941 "$open_supplies supply pins left open after global_connect"
}

# ------------------------------------------------------------ spares --
# Spare groups keep their places through the later legalisations.
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr spares
    }
}
utl::info FLW 942 "$spares spare cells fixed in place"
