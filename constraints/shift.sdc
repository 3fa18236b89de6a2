# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# register files carry twice the derate, because their view is typical only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# scan shift selects scan_clk at both clock muxes, the scan input of every flop and the test enable of every clock gate
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# transition limits
set_max_transition 160 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# every port against scan_clk
set_input_delay {*}$scan -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$scan -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan -max 5000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# resets
# reset arrival is bounded to one core period without a hold check, because each reset is asynchronous
# and enters a two-flop synchronizer.
# the zero input delay only starts the path.
set_input_delay {*}$scan 0 [get_ports {rst_core_n rst_ring_n}]
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# synchronizer first stages
# hold to a first stage D pin is cut, because with SE at 1 an SDFH captures SI (its Liberty function) and never D.
# the path crosses between the two clock trees, which scan_clk reaches about 100 ps apart, and has no hold check in func either.
set_false_path -hold -to [get_pins *first_stage*/D]
