# Antenna repair margin

# Repair every antenna ratio to within the margin below the kit's limit.
# The flow calls repair_antennas without a margin, and gates that the router
# read at 197.9 read up to 203.6 in the kit's deck once driver credit was
# left out. The placer takes decaps for filler and legalizes the new diodes
# over them, so the decaps under a diode are taken out.
if {[info commands ::kit_repair_antennas] eq ""} {
    rename ::repair_antennas ::kit_repair_antennas
    proc ::repair_antennas {args} {
        set found [::kit_repair_antennas {*}$args -ratio_margin $::env(ANTENNA_RATIO_MARGIN)]
        if {[info commands ::remove_covered_decaps] ne ""} {
            ::remove_covered_decaps
        }
        return $found
    }
}
