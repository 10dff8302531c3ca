# Floorplan of blm_channel

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Swap in scan flops now, since scan_replace crashes once the grid is built
puts "Floorplan: replacing flops with scan flops"
scan_replace

# Name the bits of a bus from low to high
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Order the south edge as the spine meets it, from west to east
set pin_groups [list \
    [concat [bus_bits smp_data 112] smp_valid] \
    [concat [bus_bits slot_index 11] [bus_bits slot_phase 2] slot_gap slot_clear] \
    {chan_enable clk_core rst_core_n} \
    [concat cfg_valid cfg_write [bus_bits cfg_address 3] [bus_bits cfg_write_data 32] [bus_bits cfg_read_data 32]] \
    [concat dcv_valid [bus_bits dcv_value 22] dcv_bad dcv_ready] \
    [concat rd_valid [bus_bits rd_value 32]] \
    [concat scan_en [bus_bits scan_in 4] [bus_bits scan_out 4]]]

# Stop on a port that no group holds, since it would have no place
set ordered [concat {*}$pin_groups]
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {SIGNAL CLOCK}} continue
    if {[lsearch -exact $ordered [$term getName]] < 0} {
        error "Floorplan: port [$term getName] has no place on the south edge"
    }
}

# Spread the pins over the core's width on Metal4 tracks, four pitches
# between groups
set track 0.48
set core [$block getCoreArea]
set west [expr {[$core xMin] / $dbu + 2 * $track}]
set east [expr {[$core xMax] / $dbu - 2 * $track}]
set gap_pitches 4
set slots [expr {[llength $ordered] + $gap_pitches * ([llength $pin_groups] - 1)}]
set pitch [expr {floor(($east - $west) / $slots / $track) * $track}]
puts "Floorplan: [llength $ordered] pins at a pitch of [format %.2f $pitch] um"

set x [expr {ceil($west / $track) * $track}]
foreach group $pin_groups {
    foreach name $group {
        place_pin -pin_name $name -layer Metal4 -location [list $x 0.0] -pin_size {0.20 0.80} \
            -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    set x [expr {$x + $gap_pitches * $pitch}]
}
