source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_unrepaired.odb 5_1_grt.sdc

# one file per corner, named with the corner
estimate_parasitics -global_routing -spef_file $::env(OBJECTS_DIR)/5_1_grt_repair.spef
