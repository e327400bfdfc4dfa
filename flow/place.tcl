source $::env(MOOREA_FLOW)/setup.tcl
source $::env(MOOREA_FLOW)/scan.tcl

scan_stitch_chains

# repair leaves nets under case analysis alone, so the scan_mode and scan_enable trees are buffered with it lifted
unset_case_analysis [get_ports {scan_mode scan_enable}]
estimate_parasitics -placement
repair_design_helper

moorea_check_macros
moorea_check_constraints

# buffers from port buffering and timing-driven placement join the supply nets here
global_connect
moorea_check_supplies unplaced
