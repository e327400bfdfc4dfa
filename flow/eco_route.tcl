source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_1_grt.sdc

# detailed route in a process of its own, away from the repair's timing data
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
    utl::error FLW 940 "the design has unrouted nets after the ECO route"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
