# scan shift mode, times in ps and loads in fF
source /opt/signoff/sdc.tcl

# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode select
# every clock mux passes scan_clk and every scan flop takes its SI input
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_enable]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ports against the mean scan_clk arrival
# the tester side gets 40% of the 10 ns shift period on each scan port, and the functional ports, which the chains ignore, are held to the same budget
# the functional clock pins end at the clock muxes in this mode and are timed as plain inputs
set shift_reference [at_mean_arrival scan_clk]

set shift_inputs [get_ports {scan_in* rx_valid_* rx_data_* pair_tower_ready pair_plate_ready step_start core_clk rx_clk_*}]
set shift_outputs [all_outputs]
set_input_delay {*}$shift_reference -max 4000 $shift_inputs
set_input_delay {*}$shift_reference -min 0 $shift_inputs
set_output_delay {*}$shift_reference -max 4000 $shift_outputs
set_output_delay {*}$shift_reference -min 0 $shift_outputs

# reset inputs
set reset_ports [get_ports {core_rst_n rx_rst_n_*}]
set_input_delay -clock scan_clk 0 $reset_ports
# resets are asserted asynchronously and released through synchronizers, so the pin to first flop delay is bounded without a launching clock
set_max_delay 800 -ignore_clock_latency -from $reset_ports
# resets have no hold requirement against any clock edge
set_false_path -hold -from $reset_ports

# gray pointer crossings
# scan_enable selects SI at every register in this mode, so the D input of a first synchronizer
# stage is never captured, and its hold against the other lane's tree on scan_clk is not checked;
# the scan shift simulation holds scan_enable at 1 and checks a random pattern through every
# chain, which a register taking D would corrupt
for {set lane 0} {$lane < 12} {incr lane} {
    set_false_path -hold -to [get_pins "g_lane?$lane?.u_lane_buffer.u_write_pointer_sync.stage1_q*/D"]
    set_false_path -hold -to [get_pins "g_lane?$lane?.u_lane_buffer.u_read_pointer_sync.stage1_q*/D"]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM macros have a typical view only, so they take twice the derate of the standard cells
foreach macro {fakeram_256x128 fakeregfile_32x46} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
