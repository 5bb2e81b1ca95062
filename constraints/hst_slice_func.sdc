# Slice constraints, functional mode

# Grade
# The core period comes from the grade being built or signed off (7.272 ns
# or 6.666 ns), as CORE_PERIOD_NS in the environment.
set core_period $::env(CORE_PERIOD_NS)

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Mode
# Functional timing holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets
# Every slice port faces a flop in the top's south or north strip, so each
# side of the boundary gets half the period, rounded down to 0.1 ns.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set port_budget [expr {floor($core_period * 5.0) / 10.0}]
set slice_inputs [get_ports {rst_n ts_* seq_readout cfg_taps*}]
set slice_outputs [get_ports {st_* ro_*}]
set_input_delay {*}$core_outside -max $port_budget $slice_inputs
set_input_delay {*}$core_outside -min 0.0 $slice_inputs
set_output_delay {*}$core_outside -max $port_budget $slice_outputs
set_output_delay {*}$core_outside -min 0.0 $slice_outputs

# Scan ports
set_input_delay {*}$core_outside -max 1.818 [get_ports {scan_in* scan_en}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core_outside -max 1.818 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
