source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_unrepaired.odb 5_1_grt.sdc
source $::env(MOOREA_FLOW)/setup.tcl
source $::env(MOOREA_FLOW)/global_route.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# parasitics of the global route, written by grt_parasitics.tcl and held fixed while
# repairing; an incremental global route started from a database reroutes every net,
# and did so on every repair move, so the repair works from this snapshot, and the nets
# that it changes are timed from their pins alone until the route is rebuilt after it
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/5_1_grt_repair_$corner.spef
}

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(MOOREA_SDC)
set_propagated_clock [all_clocks]

set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set ::moorea_repair_tag _grt
source $::env(MOOREA_FLOW)/repair.tcl

# only new, moved and resized cells are legalized
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_places $name] \
            && [dict get $start_places $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# the whole global route again, as the flow's global route stage runs it
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
moorea_repair_report "after the new global route"

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
