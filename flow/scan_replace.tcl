# ============================================================================
# scan_replace.tcl : swap flops for SDFH scan flops
# ============================================================================

# The chains are stitched after global placement (scan_stitch.tcl), so the
# scan-data pins stay open here.

set ::scan_block [ord::get_db_block]
set scan_db      [ord::get_db]
set keep_plain   $::env(SCAN_KEEP_PLAIN)

set scan_en_net [[$::scan_block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    utl::error FLW 901 "scan_en has no net"
}

# ------------------------------------------------------ plain flops --
set swapped 0
set kept    {}
foreach inst [$::scan_block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_([LR])$} [$master getName] -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set plain 0
    foreach pattern $keep_plain {
        if {[string match $pattern $name]} {
            set plain 1
        }
    }
    if {$plain} {
        lappend kept $name
        continue
    }

    set scan_master [$scan_db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $::scan_block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    incr swapped
}

# ------------------------------------------------------- clock gates --
# Synthesis ties the test enable of its gates low; every gate follows
# scan_en instead, so that shifting reaches gated registers.
set gates 0
foreach inst [$::scan_block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    set old [$enable getNet]
    if {$old eq $scan_en_net} {
        incr gates
        continue
    }
    $enable disconnect
    $enable connect $scan_en_net
    incr gates
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
}

utl::info FLW 902 "Scan: $swapped flops swapped, [llength $kept] kept plain ([join $kept {, }]), $gates clock gates on scan_en."
if {[llength $kept] == 0} {
    utl::error FLW 903 "no flop matched SCAN_KEEP_PLAIN ($keep_plain)"
}
