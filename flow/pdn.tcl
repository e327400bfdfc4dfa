source $::env(MOOREA_FLOW)/setup.tcl

# the flow sources this file before pdngen for the grid and again after it for the supply checks
set supply [[ord::get_db_block] findNet VDD]
if {$supply ne "NULL" && [llength [$supply getSWires]]} {
    moorea_check_supplies unplaced
    return
}

# supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, M7 straps carry the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays break the cut spacing rule, so the cut pitch is given
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM grids over the M4 supply pins
foreach macro {fakeram_256x128 fakeregfile_32x46} {
    define_pdn_grid -name $macro -voltage_domains CORE -macro -cells $macro -halo {1.0 1.0 1.0 1.0}
    add_pdn_stripe -grid $macro -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
    add_pdn_connect -grid $macro -layers {M4 M5}
    add_pdn_connect -grid $macro -layers {M5 M6}
}
