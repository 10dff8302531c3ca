# Picture of the placed blm_top

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# Write the DEF, then draw it with KLayout
set def_file $::env(OBJECTS_DIR)/$stage.def
write_def $def_file
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
exec klayout -zz -rd def_file=$def_file -rd lefs=$lefs -rd png=$::env(REPORTS_DIR)/$stage.png \
    -r $::env(TOP_FLOW_DIR)/picture.py >@ stdout 2>@ stderr
