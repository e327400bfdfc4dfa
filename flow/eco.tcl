source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(MOOREA_FLOW)/setup.tcl
source $::env(MOOREA_FLOW)/global_route.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# extracted parasitics of the routed wires for both corners; the nets that the repair
# changes are timed from their pins alone until they are routed
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_4_eco_start.spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

# port budgets follow the routed tree
set ::clock_tree_built 1
read_sdc $::env(MOOREA_SDC)
set_propagated_clock [all_clocks]

set start_places [moorea_start_places]
source $::env(MOOREA_FLOW)/repair.tcl
moorea_repair_report start
moorea_split_clock_nets $::env(MOOREA_REPAIR_CLOCK_SLEW) _eco
moorea_buffer_ports
moorea_remove_gray_buffers
moorea_repair_design
unset_case_analysis [get_ports scan_enable]
moorea_split_wide_nets 300 _wide
set_case_analysis 0 [get_ports scan_enable]
moorea_repair_timing
moorea_legalize $start_places
moorea_check_port_nets
moorea_check_names

# every signal wire goes and the design is routed again from a new global route
# in run r10 an incremental global route rerouted every net, and the detailed route then
# laid new wires over the kept ones (2,011,321 violations at 20% of its first pass)
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "eco: wires of $removed nets removed"
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
