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

# Name the bits of a bus from high to low
proc bus_bits {name high low} {
    set bits {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# List the ports that a pattern matches
proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return $names
}

# Samples on the west edge of the spine, a quarter for each channel with
# channel 3 to the north. The farthest buses then pass the pattern table
# above it rather than over it, where only Metal5 is left, and the nearer
# ones turn north on the vertical layers before they reach it. The timing
# inputs go south, towards the slot timer.
set low [expr {$core_y0 + 2 * $row}]
set high [expr {$spine_top - 2 * $row}]
set timing_top [expr {$low + 8}]
set_io_pin_constraint -pin_names {tim_turn tim_inject} -region left:$low-$timing_top
set quarter [expr {($high - $timing_top) / 4}]
foreach channel {0 1 2 3} {
    set bottom [expr {$timing_top + $channel * $quarter}]
    set top [expr {$bottom + $quarter}]
    set pins [bus_bits smp_data [expr {112 * $channel + 111}] [expr {112 * $channel}]]
    lappend pins "smp_valid\[$channel\]"
    set_io_pin_constraint -pin_names $pins -region left:$bottom-$top
}

# Readout and permits on the east edge, above the history
set low [expr {$history_top + 2 * $row}]
set_io_pin_constraint -pin_names [port_names {ro_* prm_*}] -region right:$low-$high

# AXI4-Lite on the south edge just west of the pattern table
set west [expr {$pattern_table_west - 170}]
set east [expr {$pattern_table_west - 10}]
set_io_pin_constraint -pin_names [port_names s_axi_*] -region bottom:$west-$east

# Clocks and resets at the south centre
set west [expr {$centre - 15}]
set east [expr {$centre + 15}]
set_io_pin_constraint -pin_names {clk_core clk_axi rst_core_n rst_axi_n} -region bottom:$west-$east

# Test pins east of the clocks
set west [expr {$centre + 20}]
set east [expr {$centre + 100}]
set_io_pin_constraint -pin_names [port_names {scan_* test_mode}] -region bottom:$west-$east

# Stop on a signal port that no region holds, since the placer would put it anywhere
set edges {smp_* tim_* ro_* prm_* s_axi_* clk_* rst_* scan_* test_mode}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set held 0
    foreach pattern $edges {
        if {[string match $pattern [$term getName]]} {
            set held 1
        }
    }
    if {!$held} {
        error "port [$term getName] has no pin region"
    }
}
