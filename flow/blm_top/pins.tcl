# Pin regions of blm_top

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set row 3.78
set core_y0 [expr {[[$block getCoreArea] yMin] / $dbu}]
set centre [expr {[[$block getDieArea] xMax] / $dbu / 2}]

# Measure the spine and the SRAMs from the placed macros
set spine_top [expr {[[$block getCoreArea] yMax] / $dbu}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    switch -glob -- $master {
        blm_channel { set spine_top [expr {min($spine_top, [$box yMin] / $dbu)}] }
        RM_IHPSG13_1P_512x16_* { set pattern_table_west [expr {[$box xMin] / $dbu}] }
        RM_IHPSG13_1P_512x64_* { set history_top [expr {[$box yMax] / $dbu}] }
    }
}

# Name the bits of a bus from low to high
proc bus_bits {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Hold a list of pins to one stretch of an edge, in list order if asked.
# An ordered group climbs from south to north on the west and east edges
# and from west to east on the south edge. The flow sources this file
# inside a proc, so the list of held pins is kept global.
set ::held_pins {}
proc pin_region {edge from to pins {order {}}} {
    set region [format "%s:%.2f-%.2f" $edge $from $to]
    if {$order eq "ordered"} {
        set_io_pin_constraint -pin_names $pins -region $region -group -order
    } else {
        set_io_pin_constraint -pin_names $pins -region $region
    }
    lappend ::held_pins {*}$pins
}

# Samples on the west edge of the spine, a quarter for each channel with
# channel 3 to the north. The farthest buses then pass the pattern table
# above it rather than over it, where only Metal5 is left, and the nearer
# ones turn north on the vertical layers before they reach it. The timing
# inputs go south, towards the slot timer. Each channel's bits ascend to
# the north with its valid above them, so smp_data[447:0] keeps one order
# along the whole edge.
set low [expr {$core_y0 + 2 * $row}]
set high [expr {$spine_top - 2 * $row}]
set timing_top [expr {$low + 8}]
pin_region left $low $timing_top {tim_turn tim_inject}
set quarter [expr {($high - $timing_top) / 4}]
foreach channel {0 1 2 3} {
    set bottom [expr {$timing_top + $channel * $quarter}]
    set top [expr {$bottom + $quarter}]
    set pins [bus_bits smp_data [expr {112 * $channel}] [expr {112 * $channel + 111}]]
    lappend pins "smp_valid\[$channel\]"
    pin_region left $bottom $top $pins ordered
}

# Readout and permits on the east edge, above the history, the stream's
# data bits first from the south
set low [expr {$history_top + 2 * $row}]
set pins [concat [bus_bits ro_data 0 63] ro_valid ro_last ro_ready [bus_bits prm_permit 0 3]]
pin_region right $low $high $pins ordered

# AXI4-Lite on the south edge just west of the pattern table, with the
# AW, W, B, AR and R channels from west to east
set west [expr {$pattern_table_west - 170}]
set east [expr {$pattern_table_west - 10}]
set pins {}
lappend pins {*}[bus_bits s_axi_awaddr 0 15] {*}[bus_bits s_axi_awprot 0 2] s_axi_awvalid s_axi_awready
lappend pins {*}[bus_bits s_axi_wdata 0 31] {*}[bus_bits s_axi_wstrb 0 3] s_axi_wvalid s_axi_wready
lappend pins {*}[bus_bits s_axi_bresp 0 1] s_axi_bvalid s_axi_bready
lappend pins {*}[bus_bits s_axi_araddr 0 15] {*}[bus_bits s_axi_arprot 0 2] s_axi_arvalid s_axi_arready
lappend pins {*}[bus_bits s_axi_rdata 0 31] {*}[bus_bits s_axi_rresp 0 1] s_axi_rvalid s_axi_rready
pin_region bottom $west $east $pins ordered

# Clocks and resets at the south centre
pin_region bottom [expr {$centre - 15}] [expr {$centre + 15}] {clk_core clk_axi rst_core_n rst_axi_n}

# Test pins east of the clocks
set pins [concat scan_en test_mode [bus_bits scan_in 0 20] [bus_bits scan_out 0 20]]
pin_region bottom [expr {$centre + 20}] [expr {$centre + 100}] $pins ordered

# Stop on a signal port that no region holds, since the placer would put it anywhere
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {[$term getName] ni $::held_pins} {
        error "port [$term getName] has no pin region"
    }
}
