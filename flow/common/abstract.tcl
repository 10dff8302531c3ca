# Abstract of a level for one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set stem [expr {[env_var_exists_and_non_empty ABSTRACT_SOURCE] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
set stage [string index $stem 0]
set design $::env(DESIGN_NAME)
puts "Abstract of $design from $stem at the $corner corner"

# Copy the stage's SDC without its port drivers, since write_timing_model
# would count the clock port's driving cell into every arc
set source [open $::env(RESULTS_DIR)/$stem.sdc]
set sdc_file $::env(OBJECTS_DIR)/abstract_$corner.sdc
set copy [open $sdc_file w]
while {[gets $source line] >= 0} {
    if {![string match "set_driving_cell *" $line]} {
        puts $copy $line
    }
}
close $source
close $copy

read_db $::env(RESULTS_DIR)/$stem.odb
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl

# Take extracted parasitics when the partition is routed, else estimate them
if {$stage >= 6 && [file exists $::env(RESULTS_DIR)/$stem.spef]} {
    read_spef $::env(RESULTS_DIR)/$stem.spef
} elseif {$stage >= 3} {
    estimate_parasitics -placement
}
if {$stage >= 4} {
    set_propagated_clock [all_clocks]
}

# Leave the source latency out, since the model would include it. Each
# corner's library gets its own name, since the timer takes a second
# library of the same name for the first.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design \
    $::env(RESULTS_DIR)/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef

# Add the antenna areas of the pins
source $::env(PROJECT_DIR)/scripts/lef_antenna.tcl
annotate_lef_antennas $::env(RESULTS_DIR)/$design.lef
if {[env_var_exists_and_non_empty ANTENNA_BUDGET_LEF]} {
    source $::env(PROJECT_DIR)/flow/common/antenna_budget.tcl
    ::write_antenna_budget_lef $::env(RESULTS_DIR)/$design.lef $::env(RESULTS_DIR)/$::env(ANTENNA_BUDGET_LEF) 200.0
}
puts "Wrote ${design}_$corner.lib and $design.lef"
