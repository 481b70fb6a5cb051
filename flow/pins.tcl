# ============================================================================
# pins.tcl : braeburn_llr pin placement by port name
# ============================================================================

set ::pins_block [ord::get_db_block]
set ::pins_die   [$::pins_block getDieArea]
set ::pins_unit  [$::pins_block getDbUnitsPerMicron]

# ------------------------------------------------------------- tracks --
# Layer, track offset and pitch in um: vertical pins on the north and south
# edges, horizontal ones on the east and west edges.
set ::pins_layer(vertical)   {M5 0.012 0.048}
set ::pins_layer(horizontal) {M4 0.012 0.048}

proc pins_um {value} {
    expr {double($value) / $::pins_unit}
}

# Ports in the order given, spread evenly from one coordinate to the other
# along an edge and snapped to the layer's tracks.
proc pins_spread {ports side from to} {
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    if {$side in {north south}} {
        lassign $::pins_layer(vertical) layer offset pitch
        set size [list 0.024 0.384]
    } else {
        lassign $::pins_layer(horizontal) layer offset pitch
        set size [list 0.384 0.024]
    }
    set step [expr {($to - $from) / double($count)}]
    if {$step < 2 * $pitch} {
        utl::error FLW 921 "$count pins on the $side edge get [format %.3f $step] um each, under two $layer tracks"
    }
    switch $side {
        north {set fixed [pins_um [$::pins_die yMax]]}
        south {set fixed [pins_um [$::pins_die yMin]]}
        east  {set fixed [pins_um [$::pins_die xMax]]}
        west  {set fixed [pins_um [$::pins_die xMin]]}
    }
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        if {$side in {north south}} {
            set location [list $along $fixed]
        } else {
            set location [list $fixed $along]
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        incr index
    }
}

proc pins_bus {name low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# ---------------------------------------------------------------- edges --
set die_left   [pins_um [$::pins_die xMin]]
set die_right  [pins_um [$::pins_die xMax]]
set die_bottom [pins_um [$::pins_die yMin]]
set die_top    [pins_um [$::pins_die yMax]]
set die_middle [expr {($die_left + $die_right) / 2.0}]
set edge_gap   4.0

# -------------------------------------------------- south: PCS lanes --
set transmit_lanes {}
set receive_lanes  {}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend transmit_lanes {*}[pins_bus pcs_tx_data [expr {64 * $lane}] [expr {64 * $lane + 63}]]
    lappend transmit_lanes "pcs_tx_valid\[$lane\]" "pcs_tx_start\[$lane\]"
    lappend receive_lanes {*}[pins_bus pcs_rx_data [expr {64 * $lane}] [expr {64 * $lane + 63}]]
    lappend receive_lanes "pcs_rx_valid\[$lane\]" "pcs_rx_start\[$lane\]" "pcs_lane_ok\[$lane\]"
}
pins_spread $transmit_lanes south [expr {$die_left + $edge_gap}] $die_middle
pins_spread $receive_lanes  south $die_middle [expr {$die_right - $edge_gap}]

# ------------------------------------------------- north: flit links --
set transmit_link [concat sw_tx_valid [pins_bus sw_tx_flit 0 511] sw_tx_credit]
set receive_link  [concat sw_rx_valid [pins_bus sw_rx_flit 0 511] sw_rx_credit]
pins_spread $transmit_link north [expr {$die_left + $edge_gap}] $die_middle
pins_spread $receive_link  north $die_middle [expr {$die_right - $edge_gap}]

# ---------------------------------------------------------- west: AXI --
set axi_ports [concat axi_clk_en axi_rst_n axi_irq \
    [pins_bus s_axi_awaddr 0 11] s_axi_awvalid s_axi_awready \
    [pins_bus s_axi_wdata 0 31] [pins_bus s_axi_wstrb 0 3] s_axi_wvalid s_axi_wready \
    [pins_bus s_axi_bresp 0 1] s_axi_bvalid s_axi_bready \
    [pins_bus s_axi_araddr 0 11] s_axi_arvalid s_axi_arready \
    [pins_bus s_axi_rdata 0 31] [pins_bus s_axi_rresp 0 1] s_axi_rvalid s_axi_rready]
pins_spread $axi_ports west [expr {$die_bottom + $edge_gap}] [expr {$die_top - $edge_gap}]

# ------------------------------------------- east: clock, reset, scan --
# Chain N starts and ends in the Nth band from the south (scan_stitch.tcl),
# and clk enters at mid height.
set east_ports {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend east_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    if {$chain == 7} {
        lappend east_ports scan_en rst_n clk scan_mode
    }
}
pins_spread $east_ports east [expr {$die_bottom + $edge_gap}] [expr {$die_top - $edge_gap}]

# ---------------------------------------------------------------- check --
set unplaced {}
foreach bterm [$::pins_block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM FIXED LOCKED}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 922 "pins without a place: [lrange $unplaced 0 9]"
}
