# Antenna diodes at the partition boundary

# The partition's abstract gives the gate area behind each input pin, but
# not the partition's own wire to it, so the charge that a long top net
# brings is judged only in part. Put a diode beside every partition input
# pin and beside every top gate that a partition drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [expr {round(3.78 * $dbu)}]

proc place_diode {block master net name x y} {
    set diode [odb::dbInst_create $block $master $name]
    foreach iterm [$diode getITerms] {
        if {[[$iterm getMTerm] getName] eq "A"} {
            $iterm connect $net
        }
    }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

set inputs 0
set loads 0
foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "blm_channel"} continue
    set box [$partition getBBox]
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue

        # Beside the input pin, in the rows under the partition
        if {[$iterm isInputSignal]} {
            set pin_box [$iterm getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set y [expr {[$box yMin] - 2 * $row_height}]
            place_diode $block $diode_master $net "boundary_diode_[incr inputs]_in" $x $y
            continue
        }

        # Beside each gate that the partition output drives
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [$load getInst] eq $partition} continue
                set load_box [[$load getInst] getBBox]
                place_diode $block $diode_master $net "boundary_diode_[incr loads]_out" \
                    [$load_box xMin] [$load_box yMin]
            }
        }
    }
}
puts "Boundary antennas: $inputs diodes at partition inputs, $loads at gates driven by partitions"

# Legalize the diodes and connect their supplies
detailed_placement
global_connect
