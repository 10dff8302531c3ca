# Diodes at the SRAM clock pins

# Put a diode beside each SRAM's clock pin. The macro's LEF gives the pin a
# gate area that the router's check passes, while the kit's deck without
# driver credit read the clock gate inside one bank at a ratio of 215.9.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set clock_diodes 0
foreach sram [$block getInsts] {
    set clock_pin [$sram findITerm A_CLK]
    if {![[$sram getMaster] isBlock] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set diode [odb::dbInst_create $block $diode_master [$sram getName]_clock_diode]
    [$diode findITerm A] connect [$clock_pin getNet]
    set pin_box [$clock_pin getBBox]
    $diode setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
        [expr {[[$sram getBBox] yMin] - [$diode_master getHeight]}]
    $diode setPlacementStatus PLACED
    incr clock_diodes
}
puts "SRAM clock diodes: $clock_diodes"
detailed_placement
global_connect
