source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(MOOREA_FLOW)/setup.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# the global route and the repair in one session
# an incremental global route started from a database reroutes every net, on every
# repair move, so the route is built here and each change is rerouted as it is made
source $::env(MOOREA_FLOW)/global_route.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(MOOREA_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# clock nets, port buffers and gray chains, then slew, setup and hold, each followed by
# legalization of what it changed and an incremental route, as the flow's own global
# route stage does
set ::moorea_repair_tag _grt
set start_places [moorea_start_places]
global_route -start_incremental
source $::env(MOOREA_FLOW)/repair.tcl
moorea_legalize $start_places
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_edits.rpt
estimate_parasitics -global_routing

set start_places [moorea_start_places]
moorea_repair_design
global_route -start_incremental
moorea_legalize $start_places
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_design.rpt
estimate_parasitics -global_routing

set start_places [moorea_start_places]
moorea_repair_timing
global_route -start_incremental
moorea_legalize $start_places
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_timing.rpt
estimate_parasitics -global_routing
moorea_repair_report "after the last incremental route"

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
