# clk_core
create_clock -name clk_core -period 888.8 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 27 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# register files carry twice the derate, because their view is typical only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# functional mode holds the clock muxes on clk_core and clk_ring, and the scan flops and clock gates on their functional inputs
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# transition limits
set_max_transition 160 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# descriptors
set_input_delay {*}$core -max 400 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -max 400 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# requests
set_input_delay {*}$core -max 355 [get_ports req_ready]
set_input_delay {*}$core -min 0 [get_ports req_ready]
set_output_delay {*}$core -max 355 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {req_valid req_data[*]}]

# read data
set_input_delay {*}$core -max 445 [get_ports {rd_valid rd_tag[*] rd_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {rd_valid rd_tag[*] rd_data[*]}]

# tiles
set_input_delay {*}$core -max 400 [get_ports tile_ready]
set_input_delay {*}$core -min 0 [get_ports tile_ready]
set_output_delay {*}$core -max 400 [get_ports {tile_valid tile_data[*] tile_last tile_user[*]}]
set_output_delay {*}$core -min 0 [get_ports {tile_valid tile_data[*] tile_last tile_user[*]}]

# ring
set_input_delay {*}$ring -max 5000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan, chain 0 on clk_ring and chains 1 to 7 on clk_core
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[0]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[0]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$core -max 444.4 [get_ports {scan_clk scan_mode scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0 [get_ports {scan_clk scan_mode scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 444.4 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# resets
# reset arrival is bounded to one core period without a hold check, because each reset is asynchronous
# and enters a two-flop synchronizer of its own domain.
# the zero input delays only start the paths.
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_input_delay {*}$ring 0 [get_ports rst_ring_n]
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# clock domain crossings
# paths between the asynchronous clk_core and clk_ring are bounded to one core period without a hold check,
# because each ends in a synchronizer or in a register that a synchronized handshake qualifies.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
