# functional mode, times in ps and loads in fF
source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 888 [get_ports core_clk]
for {set lane 0} {$lane < 12} {incr lane} {
    create_clock -name rx_clk_$lane -period 888 [get_ports rx_clk_$lane]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode select
# the clock muxes pass the functional clocks and the scan flops take their D input
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# lanes, timed from each recovered clock at the pin
for {set lane 0} {$lane < 12} {incr lane} {
    set lane_names [list rx_valid_$lane]
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend lane_names "rx_data_$lane\[$bit\]"
    }
    set lane_inputs [get_ports $lane_names]
    set_input_delay -clock rx_clk_$lane -max 356 $lane_inputs
    set_input_delay -clock rx_clk_$lane -min 0 $lane_inputs
}

# pair streams and node sequencer, timed from the mean core_clk arrival
set core_reference [at_mean_arrival core_clk]

set pair_inputs [get_ports {pair_tower_ready pair_plate_ready}]
set pair_outputs [get_ports {pair_tower_data* pair_tower_valid pair_plate_data* pair_plate_valid}]
set_input_delay {*}$core_reference -max 445 $pair_inputs
set_input_delay {*}$core_reference -min 0 $pair_inputs
set_output_delay {*}$core_reference -max 445 $pair_outputs
set_output_delay {*}$core_reference -min 0 $pair_outputs

set_input_delay {*}$core_reference -max 489 [get_ports step_start]
set_input_delay {*}$core_reference -min 0 [get_ports step_start]
set_output_delay {*}$core_reference -max 489 [get_ports region_done]
set_output_delay {*}$core_reference -min 0 [get_ports region_done]

# scan ports
# the scan ports are static in this mode, so each chain's ports take the lane budget against the mean arrival of the chain's own clock
# scan_clk ends at the clock muxes here and takes the same budget against the core_clk mean arrival
set_input_delay {*}$core_reference -max 356 [get_ports scan_clk]
set_input_delay {*}$core_reference -min 0 [get_ports scan_clk]
for {set chain 0} {$chain < 24} {incr chain} {
    set chain_clock [expr {$chain < 12 ? "rx_clk_$chain" : "core_clk"}]
    set chain_reference [at_mean_arrival $chain_clock]
    set scan_input [get_ports "scan_in\[$chain\]"]
    set scan_output [get_ports "scan_out\[$chain\]"]
    set_input_delay {*}$chain_reference -max 356 $scan_input
    set_input_delay {*}$chain_reference -min 0 $scan_input
    set_output_delay {*}$chain_reference -max 356 $scan_output
    set_output_delay {*}$chain_reference -min 0 $scan_output
}

# gray pointer crossings
for {set lane 0} {$lane < 12} {incr lane} {
    set write_sync [get_pins "g_lane?$lane?.u_lane_buffer.u_write_pointer_sync.stage1_q*/D"]
    set read_sync [get_pins "g_lane?$lane?.u_lane_buffer.u_read_pointer_sync.stage1_q*/D"]
    # the write pointer crosses into core_clk one Gray bit at a time, so its delay from launch to capture is bounded rather than timed against an unrelated edge
    set_max_delay 800 -ignore_clock_latency -from [get_clocks rx_clk_$lane] -to $write_sync
    # the first synchronizer stage may go metastable by design, so hold is not checked across the crossing
    set_false_path -hold -from [get_clocks rx_clk_$lane] -to $write_sync
    # the read pointer crosses back into rx_clk one Gray bit at a time and is bounded in the same way
    set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to $read_sync
    # hold is not checked across the asynchronous boundary
    set_false_path -hold -from [get_clocks core_clk] -to $read_sync
}

# reset inputs
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
for {set lane 0} {$lane < 12} {incr lane} {
    set_input_delay -clock rx_clk_$lane 0 [get_ports rx_rst_n_$lane]
}
set reset_ports [get_ports {core_rst_n rx_rst_n_*}]
# resets are asserted asynchronously and released through synchronizers, so the pin to first flop delay is bounded without a launching clock
set_max_delay 800 -ignore_clock_latency -from $reset_ports
# resets have no hold requirement against any clock edge
set_false_path -hold -from $reset_ports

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
