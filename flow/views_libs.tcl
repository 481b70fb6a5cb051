# ============================================================================
# views_libs.tcl : cell and memory libraries of one corner
# ============================================================================

# The clock gates' CLK to GCLK delay arcs hold the condition
# (ENA) + (!ENA * SE). Where scan_en is held at 1 by case analysis,
# OpenSTA turns those arcs off, so every register behind a gate would go
# unclocked and the mean clock arrival would count the free tree alone.
# The sequential libraries are therefore read from copies without that
# condition on the delay arcs, as sign-off reads them.
proc views_ungated_copy {lib folder} {
    set handle [open $lib]
    set lines [split [read $handle] \n]
    close $handle
    set kept {}
    set type ""
    set dropped 0
    foreach line $lines {
        if {[regexp {\{\s*$} $line]} {
            set type ""
        }
        regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
        if {[regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)";} $line] && [string match combinational* $type]} {
            incr dropped
            continue
        }
        lappend kept $line
    }
    if {$dropped == 0} {
        utl::error FLW 993 "views: no clock gate condition found in $lib"
    }
    file mkdir $folder
    set copy $folder/[file tail $lib]
    set handle [open $copy w]
    puts -nonewline $handle [join $kept \n]
    close $handle
    return $copy
}

# The kit holds two SIMPLE_RVT_FF files (211120 and 250407) under one
# library name and with the same tables. Only the first file of each
# family is read, as in the platform's configuration and in sign-off,
# since the second one's duplicate cells fill the log with warnings.
proc views_read_libs {platform corner copies {scene ""}} {
    set libs $platform/lib/NLDM
    set corner_option [expr {$scene eq "" ? {} : [list -corner $scene]}]
    set families {}
    foreach lib [lsort [glob -nocomplain $libs/asap7sc7p5t_*_\[LR\]VT_${corner}_nldm_2*.lib*]] {
        regexp {^asap7sc7p5t_([A-Z]+_[LR]VT)_} [file tail $lib] -> family
        if {[dict exists $families $family]} {
            continue
        }
        dict set families $family $lib
        if {[string match SEQ_* $family]} {
            set lib [views_ungated_copy $lib $copies]
        }
        read_liberty {*}$corner_option $lib
    }
    if {[dict size $families] != 10} {
        utl::error FLW 980 "views: [dict size $families] of 10 $corner cell libraries under $libs"
    }
    read_liberty {*}$corner_option $libs/fakeram_256x128.lib
    read_liberty {*}$corner_option $libs/fakeregfile_128x64.lib
}
