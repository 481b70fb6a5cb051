# ============================================================================
# gates.tcl : stop the flow on a broken placed database
# ============================================================================

# The make recipe reads this session's log for the SDC's warnings.

set platform $::env(FLOW_PLATFORM)
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R}VT_SS_nldm_2*.lib*] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(FLOW_ODB)

puts "gates: reading [file tail $::env(FLOW_SDC)]"
read_sdc $::env(FLOW_SDC)
puts "gates: sdc read"

# ------------------------------------------------------------ timing --
check_setup -verbose -generated_clocks -loops
puts "gates: setup checked"

# Every register input but the scan pins and tied pins must be timed at the
# slow corner. The scan pins are off in functional mode and timed in shift.
set failed 0
set untimed {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] in {SI SE}} {
        continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e20} {
        continue
    }
    set tied 0
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
            set tied 1
        }
    }
    if {!$tied} {
        lappend untimed [get_full_name $pin]
    }
}
if {[llength $untimed]} {
    puts "gates: FAIL [llength $untimed] register inputs untimed: [lrange $untimed 0 19]"
    set failed 1
}

# ------------------------------------------------------------ supply --
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "gates: FAIL $net grid: $message"
        set failed 1
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "gates: FAIL [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            set failed 1
        }
    }
}

# ---------------------------------------------------------- placement --
if {[catch {check_placement -verbose} message]} {
    puts "gates: FAIL placement: $message"
    set failed 1
}

if {$failed} {
    exit 1
}
puts "gates: timing, supply and placement clean"
