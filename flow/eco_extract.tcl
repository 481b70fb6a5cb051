# ============================================================================
# eco_extract.tcl : parasitics of the routed database, and its worst paths
# ============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes no database. The cut layers get
# the platform's via resistances (setRC.tcl), which the database lacks.
# With ECO_REPORT set, the session also times the database on them at SS
# and FF and lists slew and capacitance misses. The report judges nothing:
# with both corners in one session, axi_clk takes the slow latency up to
# its gate at FF too, which reads hold into axi_clk registers about 140 ps
# too low, so only sign-off's one-corner sessions decide.

set platform $::env(ECO_PLATFORM)

read_db $::env(ECO_ODB)

set vias 0
set rc [open $platform/setRC.tcl]
foreach line [split [read $rc] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
        incr vias
    }
}
close $rc
if {$vias == 0} {
    utl::error FLW 962 "no via resistance found in $platform/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)

if {![info exists ::env(ECO_REPORT)]} {
    exit 0
}

# -------------------------------------------------------------- timing --
source [file join [file dirname [info script]] eco_corners.tcl]
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(ECO_SDC)

set report $::env(ECO_REPORT)
file delete $report
foreach corner {slow fast} {
    foreach delay {max min} {
        report_checks -corner $corner -path_delay $delay -group_path_count 5 -format end >> $report
    }
}
report_check_types -max_slew -max_capacitance -violators >> $report
