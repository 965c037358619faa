# Scan shift mode constraints

# Both clocks at the tester's shift rate
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The tester's clk_core may be high 45% to 55% of the period, so transfers between its two edges lose 5% of the
# 40 ns period, 2.0 ns, on top of the uncertainty above
set_clock_uncertainty -setup 2.22 -rise_from clk_core -fall_to clk_core
set_clock_uncertainty -setup 2.22 -fall_from clk_core -rise_to clk_core
set_clock_uncertainty -hold 2.05 -rise_from clk_core -fall_to clk_core
set_clock_uncertainty -hold 2.05 -fall_from clk_core -rise_to clk_core

# Shift through the chains, with the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Tester budgets against the mean clock arrival, a fifth of the shift period outside
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ring_edge [at_mean_arrival clk_ring]

# Scan chains, eight on the core clock and chain 8 on the ring clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 8.0 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 8.0 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$ring_edge -max 8.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_edge -max 8.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[8]}]

# Functional ports, held by the tester while it shifts
set_input_delay {*}$core_edge -max 8.0 [get_ports {smp_* chip_ready}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {smp_* chip_ready}]
set_output_delay {*}$core_edge -max 8.0 [get_ports {chip_valid chip_data*}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {chip_valid chip_data*}]
set_input_delay {*}$ring_edge -max 8.0 [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {ring_in ring_shift ring_capture ring_update}]
set_output_delay {*}$ring_edge -max 8.0 [get_ports ring_out]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_out]

# Resets reach every flop through the bypass and assert asynchronously, so bound them to one shift cycle and leave hold unchecked
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# No chain crosses between the clocks, but functional paths still do, so bound them to one shift cycle and leave hold unchecked
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
