# ============================================================================
# spare_bad.tcl : database with a spare fault, for spare_check
# ============================================================================

# Usage: CASE_IN=6_final.odb CASE_OUT=bad.odb CASE_FAULT=input|removed openroad -exit tests/cases/spare_bad.tcl
# input disconnects input B of the first group's nand2, which then floats.
# removed destroys the first group's xor2, as a repair that ignored
# dont_touch would. spare_check must fail on either, the second against
# the placed database.

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set fault $::env(CASE_FAULT)
if {$fault ni {input removed}} {
    puts "spare_bad: CASE_FAULT must be input or removed"
    exit 1
}
set inst [$block findInst spare_g00_[expr {$fault eq "input" ? "nand2" : "xor2"}]]
if {$inst eq "NULL"} {
    puts "spare_bad: no spare group spare_g00 in $::env(CASE_IN)"
    exit 1
}

# ODB refuses to change a dont_touch cell or a pin on a dont_touch net,
# so the marks are lifted for the change and put back after it.
set ties [list [$block findNet spare_g00_hi] [$block findNet spare_g00_lo]]
foreach net $ties {
    $net setDoNotTouch 0
}
$inst setDoNotTouch 0
if {$fault eq "input"} {
    [$inst findITerm B] disconnect
    $inst setDoNotTouch 1
    puts "spare_bad: [$inst getName]/B disconnected"
} else {
    puts "spare_bad: [$inst getName] destroyed"
    odb::dbInst_destroy $inst
}
foreach net $ties {
    $net setDoNotTouch 1
}

write_db $::env(CASE_OUT)
