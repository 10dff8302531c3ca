# Outline of blm_top

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set site 0.48
set row 3.78

# Measure the partition and the top's own cells and SRAMs. The ABC
# buffers are left out, since this stage removes them.
set channel_width 0.0
set channel_height 0.0
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / $dbu}]
    set height [expr {[$master getHeight] / $dbu}]
    if {[$master getName] eq "blm_channel"} {
        set channel_width $width
        set channel_height $height
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + $width * $height}]
    } elseif {![string match sg13g2_buf_* [$master getName]]} {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
if {$channel_width == 0.0} {
    error "Outline: no blm_channel instance"
}

# Set the four partitions one channel apart, with the pitch rounded down
# to the site so that no channel is wider than CHANNEL_GAP
set pitch [expr {floor(($channel_width + $::env(CHANNEL_GAP)) / $site) * $site}]
set core_width [expr {3 * $pitch + $channel_width}]

# Size the spine for the starting utilization of the top's own cells, and
# never lower than SPINE_MIN_HEIGHT, which leaves the sample bus its room
# above the SRAMs
set spine [expr {($cell_area / $::env(SPINE_UTILIZATION) + $sram_area) / $core_width}]
set spine [expr {max($spine, $::env(SPINE_MIN_HEIGHT))}]
set spine [expr {ceil($spine / $row) * $row}]
set core_height [expr {$spine + ceil($channel_height / $row) * $row}]

set margin_x $::env(EDGE_MARGIN_X)
set margin_y $::env(EDGE_MARGIN_Y)
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Outline: cells %.0f um2, SRAMs %.0f um2, partition %.2f x %.2f um" \
    $cell_area $sram_area $channel_width $channel_height]
puts [format "Outline: channel %.2f um, spine %.2f um, die %.2f x %.2f um, aspect %.3f" \
    [expr {$pitch - $channel_width}] $spine $die_width $die_height [expr {$die_width / $die_height}]]
