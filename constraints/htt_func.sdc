# clock
create_clock -name clk -period 8.3167 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mode
# Functional mode runs with the scan multiplexers on their data inputs.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# hit links
set link_inputs [get_ports {link0_* link1_*}]
set_input_delay {*}$outside -max 3.7 $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs

# sync and reset
set control_inputs [get_ports {sync rst_n}]
set_input_delay {*}$outside -max 3.3 $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs

# candidates
set cand_outputs [get_ports cand_*]
set_output_delay {*}$outside -max 4.2 $cand_outputs
set_output_delay {*}$outside -min 0.0 $cand_outputs

# scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 3.3 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max 4.2 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
