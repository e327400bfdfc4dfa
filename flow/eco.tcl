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

# a new net has no parasitics here and is timed from its pins alone, so the slew repair
# sized the repeaters of long wires for no wire at all: in run r19 it put HB1xp67 delay
# cells on the write buffer's long data wires, which after the new route drove 29 to 34
# fF at 676 to 793 ps of slew and left setup at -283.4 ps; the HB cells therefore serve
# the hold repair alone
set hold_cells [get_lib_cells */HB*]
set_dont_use $hold_cells
moorea_repair_design
unset_case_analysis [get_ports scan_enable]
moorea_split_wide_nets 300 _wide
set_case_analysis 0 [get_ports scan_enable]
repair_timing -setup -setup_margin $::env(MOOREA_REPAIR_SETUP_MARGIN) -repair_tns 100 -verbose
moorea_repair_report "after setup repair"
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
moorea_repair_report "after hold repair"
moorea_legalize $start_places

# every new and changed driver is then checked with placement estimates of all nets,
# which give its new wires a load, and repaired for slew and capacitance once more
estimate_parasitics -placement
moorea_repair_report "placement parasitics of every net"
set_dont_use $hold_cells
moorea_repair_design
unset_dont_use $hold_cells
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
