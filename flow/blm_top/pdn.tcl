# Power grid of blm_top

# Connect cells, SRAMs and partitions to the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Spine grid and the die-wide TopMetal2 straps, which are the supply pins.
# TopMetal2 straps are 10 um wide, so VDD and VSS stand 20 um apart to
# keep the 5 um that TM2.bR asks of wide lines running side by side.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -pitch 60.0 -spacing 26.0 -offset 12.0
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -pitch 60.0 -spacing 20.0 -offset 10.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 pins from the TopMetal2 straps
define_pdn_grid -name partitions -macro -cells blm_channel -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' Metal4 supply pins with Metal5 and lift it to TopMetal1.
# The pitch leaves signals most of Metal5 over the macros, and still puts
# a VDD strap over the 39 um band of the VDD! pins.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
    -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer Metal5 -width 1.6 -pitch 24.0 -spacing 10.4 -offset 4.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
