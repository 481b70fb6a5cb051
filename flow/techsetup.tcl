#!/usr/bin/env tclsh
# ============================================================================
# techsetup.tcl : ASAP7 platform copy with RVT and LVT views
# ============================================================================
#
# Usage: tclsh flow/techsetup.tcl STOCK_PLATFORM_DIR TARGET_PLATFORM_DIR

lassign $argv stock target
if {$stock eq "" || $target eq ""} {
    puts stderr "usage: techsetup.tcl STOCK_PLATFORM_DIR TARGET_PLATFORM_DIR"
    exit 2
}
if {![file isdirectory $stock]} {
    puts stderr "techsetup: no platform at $stock"
    exit 1
}

# ------------------------------------------------------------------ filters --
# Views of the SLVT and SRAM thresholds are left out of the copy, so no
# later list or wildcard can pick them up.
proc excluded {name} {
    expr {[regexp {SLVT|_SL_|_SL\.|SRAM} $name]}
}

# Only the two memories of the design, and their views, are carried over.
set macros {fakeram_256x128 fakeregfile_128x64}

proc foreign_macro {name} {
    global macros
    if {![regexp {^(fakeram|fakeregfile)} $name]} {
        return 0
    }
    set root [file rootname [file rootname $name]]
    expr {$root ni $macros}
}

# -------------------------------------------------------------------- build --
file delete -force $target
file mkdir $target

set linked 0
set skipped {}
proc mirror {from to} {
    global linked skipped
    file mkdir $to
    foreach path [lsort [glob -nocomplain -directory $from *]] {
        set name [file tail $path]
        if {[file isdirectory $path]} {
            mirror $path [file join $to $name]
            continue
        }
        if {[excluded $name] || [foreign_macro $name]} {
            lappend skipped $name
            continue
        }
        file link -symbolic [file join $to $name] [file normalize $path]
        incr linked
    }
}
mirror $stock $target

# ------------------------------------------------------------------- checks --
set leaks [list]
foreach path [split [exec find $target -type l] "\n"] {
    if {[excluded [file tail $path]]} {
        lappend leaks $path
    }
}
if {[llength $leaks]} {
    puts stderr "techsetup: SLVT or SRAM view left in the copy: $leaks"
    exit 1
}
foreach macro $macros {
    foreach view [list lef/$macro.lef lib/NLDM/$macro.lib] {
        if {![file exists [file join $target $view]]} {
            puts stderr "techsetup: missing $view"
            exit 1
        }
    }
}

set stamp [open [file join $target VIEWS] w]
puts $stamp "stock $stock"
puts $stamp "linked $linked"
foreach name [lsort $skipped] {
    puts $stamp "left_out $name"
}
close $stamp
puts "techsetup: $linked views linked, [llength $skipped] left out, in $target"
