# Top constraints, scan capture

# Grade
# The core period comes from the grade being built or signed off (7.272 ns
# or 6.666 ns), as CORE_PERIOD_NS in the environment.
set core_period $::env(CORE_PERIOD_NS)

# Core clock
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# APB clock
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Mode
# Capture cycles run with the scan enable low.
set_case_analysis 0 [get_ports scan_en]
# Test mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Budgets against the mean clock arrival over all of the level's registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival pclk]

# TDC lanes and laser timing
set_input_delay {*}$core_outside -max 10.0 [get_ports {tdc_valid* tdc_zone* tdc_bin*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {tdc_valid* tdc_zone* tdc_bin*}]
set_output_delay {*}$core_outside -max 10.0 [get_ports {tdc_gate lt_*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {tdc_gate lt_*}]

# Result stream
set_input_delay {*}$core_outside -max 10.0 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 10.0 [get_ports {res_valid res_data*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {res_valid res_data*}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Scan ports
# Chains 0 to 9 shift on clk_core and chain 10 on pclk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max 10.0 [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_input_delay {*}$core_outside -min 0.0 [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_output_delay {*}$core_outside -max 10.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$apb_outside -max 10.0 [get_ports {scan_in[10]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$apb_outside -max 10.0 [get_ports {scan_out[10]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[10]}]

# Resets
# test_mode bypasses the reset synchronizers, so each reset is timed as an
# ordinary tester input on its own clock. test_mode also holds the core
# reset's copy into the pclk domain inactive, so core_rst_n reaches no pclk
# flop and no crossing bound applies to a reset.
set_input_delay {*}$core_outside -max 10.0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside -max 10.0 [get_ports presetn]
set_input_delay {*}$apb_outside -min 0.0 [get_ports presetn]

# Clock domain crossings
# The APB request, acknowledge and core reset copy pass through two-flop
# synchronizers, and the held buses are stable while sampled. The bound keeps
# the skew between bits of a held bus under one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
