# Standard-cell rows

# Cut the rows around the SRAMs and partitions
cut_rows -halo_width_x 2 -halo_width_y 4

# Remove every row above the spine, so that no cell is placed in the
# channels between the partitions
set block [ord::get_db_block]
set spine_top [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "blm_channel"} {
        set spine_top [expr {min($spine_top, [[$inst getBBox] yMin])}]
    }
}
set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $spine_top} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "Removed $removed rows above the spine"
