# Functional mode constraints

# Core and ring clocks
create_clock -name clk_core -period 7.233 [get_ports clk_core]
create_clock -name clk_ring -period 33.333 [get_ports clk_ring]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The top may give clk_core a high time of 45% to 55% of the period. Rising edges stay a period apart, but each
# transfer between the two edges (latch reads, word-gate enables, latch data) can lose 5% of the period, 0.362 ns,
# so those transfers alone carry it on top of the uncertainty above
set_clock_uncertainty -setup 0.582 -rise_from clk_core -fall_to clk_core
set_clock_uncertainty -setup 0.582 -fall_from clk_core -rise_to clk_core
set_clock_uncertainty -hold 0.412 -rise_from clk_core -fall_to clk_core
set_clock_uncertainty -hold 0.412 -fall_from clk_core -rise_to clk_core

# Hold scan and the reset bypass off, as the tester does in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.05 [get_ports chip_*]
set_load 0.02 [get_ports ring_out]
set_load 0.02 [get_ports scan_out*]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ring_edge [at_mean_arrival clk_ring]

# Sample input from the front end
set_input_delay {*}$core_edge -max 2.9 [get_ports smp_*]
set_input_delay {*}$core_edge -min 0.0 [get_ports smp_*]

# Chip output stream and its ready
set_input_delay {*}$core_edge -max 3.3 [get_ports chip_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports chip_ready]
set_output_delay {*}$core_edge -max 3.3 [get_ports {chip_valid chip_data*}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {chip_valid chip_data*}]

# Configuration ring
set_input_delay {*}$ring_edge -max 16.667 [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {ring_in ring_shift ring_capture ring_update}]
set_output_delay {*}$ring_edge -max 16.667 [get_ports ring_out]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_out]

# Scan ports carry nothing here, yet the scan data pins are still timed, so give them a nominal budget on their chain's clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 1.0 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 1.0 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$ring_edge -max 1.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_edge -max 1.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[8]}]

# Resets assert asynchronously, so bound their arrival at the synchronizers to one core cycle and leave hold unchecked
set_max_delay 7.233 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# The ring and the core are asynchronous. Configuration and status cross as held words behind two-flop synchronized toggles, so bound every crossing to one core cycle and leave hold unchecked
set_max_delay 7.233 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 7.233 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
