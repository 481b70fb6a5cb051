# ============================================================================
# eco_corners.tcl : the SS and FF corners of the routed-database sessions
# ============================================================================

# Sourced by eco.tcl and eco_extract.tcl, which each run in a session of
# their own: corner slow reads the SS libraries, corner fast the FF ones,
# with the memory macros' views in both.

set libs $::env(ECO_PLATFORM)/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    set found [lsort [glob -nocomplain $libs/asap7sc7p5t_*_\[LR\]VT_${tag}_nldm_2*.lib*]]
    if {[llength $found] == 0} {
        utl::error FLW 968 "no $tag cell library under $libs"
    }
    foreach lib $found {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $libs/fakeram_256x128.lib
    read_liberty -corner $corner $libs/fakeregfile_128x64.lib
}
