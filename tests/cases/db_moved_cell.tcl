# ============================================================================
# db_moved_cell.tcl : database with one standard cell moved by a site
# ============================================================================

# Usage: CASE_IN=6_final.odb CASE_OUT=bad.odb openroad -no_init -no_splash -exit tests/cases/db_moved_cell.tcl
# Its wires stay where they were, so only the instance line of the dump
# changes; db_checksum must give another checksum.

read_db $::env(CASE_IN)
set block [ord::get_db_block]

set moved ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$inst getPlacementStatus] eq "PLACED" && [$master getSite] ne "NULL"} {
        set step [[$master getSite] getWidth]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $step}] $y
        set moved $inst
        puts "db_moved_cell: [$inst getName] ([$master getName]) moved from $x $y to [expr {$x + $step}] $y"
        break
    }
}
if {$moved eq ""} {
    puts "db_moved_cell: no placed standard cell to move"
    exit 1
}
write_db $::env(CASE_OUT)
