# Power grid of blm_channel

# Connect cells and banks to the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and the TopMetal1 straps, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 60.0 -spacing 27.8 -offset 14.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the banks' Metal4 supply pins with Metal5 and lift it to TopMetal1.
# Periphery and array pins both run upright, so the straps meet both.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid banks -layer Metal5 -width 1.6 -pitch 16.0 -spacing 6.4 -offset 4.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
