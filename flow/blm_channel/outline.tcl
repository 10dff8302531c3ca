# Partition outline

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set site 0.48
set row 3.78

# Sum the synthesized cells and the banks. The ABC buffers are left out,
# since this stage removes them.
set cell_area 0.0
set macro_area 0.0
set bank_width 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / $dbu}]
    set area [expr {$width * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set bank_width [expr {max($bank_width, $width)}]
    } elseif {![string match sg13g2_buf_* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts "Outline: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"

# Size the core for the starting utilization
set core_area [expr {($cell_area + $macro_area) / $::env(START_UTILIZATION)}]

# Choose the width so that four partitions in a row, with their channels
# and the spine below, make a die of the planned aspect ratio:
#   4 W + 3 gap = aspect (H + spine), with W H = core area
set gap $::env(PARTITION_GAP)
set spine $::env(SPINE_HEIGHT)
set aspect $::env(DIE_ASPECT)
set a [expr {4.0 / $aspect}]
set b [expr {3.0 * $gap / $aspect - $spine}]
set width [expr {(-$b + sqrt($b * $b + 4.0 * $a * $core_area)) / (2.0 * $a)}]
set width [expr {ceil($width / $site) * $site}]
set height [expr {ceil($core_area / $width / $row) * $row}]
if {$width < $bank_width + 100.0} {
    error "Outline: core width [format %.2f $width] um leaves no strip east of the banks"
}

# Keep two rows below the core for the pins, and a few sites elsewhere
set margin_x [expr {10 * $site}]
set margin_y [expr {2 * $row}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
puts [format "Outline: core %.2f x %.2f um, utilization %.1f%%, die %.2f x %.2f um" \
    $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] $die_width $die_height]
