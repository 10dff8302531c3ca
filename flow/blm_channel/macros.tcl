# Bank placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set row 3.78

# Find the four banks, in bank order
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
    error "Banks: expected 4, found [llength $banks]"
}

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set master [[$block findInst [lindex $banks 0]] getMaster]
set height [expr {[$master getHeight] / $dbu}]

# Snap a height down to whole rows
proc rows_below {y} {
    upvar core_y0 core_y0 row row
    return [expr {$core_y0 + floor(($y - $core_y0) / $row + 1e-6) * $row}]
}

# Stack two facing pairs against the west and north edges. The lower bank
# of a pair is mirrored so that both banks' pins face the shared channel,
# and the pairs stand back to back, one row apart.
set channel [expr {round($::env(RMW_CHANNEL) / $row) * $row}]
set north_upper [rows_below [expr {$core_y1 - $height}]]
set north_lower [rows_below [expr {$north_upper - $channel - $height}]]
set south_upper [rows_below [expr {$north_lower - $row - $height}]]
set south_lower [rows_below [expr {$south_upper - $channel - $height}]]

set spots [list \
    [lindex $banks 0] $south_lower MX \
    [lindex $banks 1] $south_upper R0 \
    [lindex $banks 2] $north_lower MX \
    [lindex $banks 3] $north_upper R0]
foreach {name y orientation} $spots {
    puts "Banks: $name at [format %.2f $core_x0] [format %.2f $y] $orientation"
    place_macro -macro_name $name -location [list $core_x0 $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus LOCKED
}
puts [format "Banks: channels of %.2f um, column from %.2f to %.2f um" \
    $channel $south_lower [expr {$north_upper + $height}]]
