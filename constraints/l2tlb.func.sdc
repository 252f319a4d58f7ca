source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is held low in functional operation, so the scan inputs of the
# flops and the test enables of the clock gates carry no functional path
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have only a typical view, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports -filter "direction == output" walker*]

set outside [at_mean_arrival clk]

# core ports
set_input_delay {*}$outside -max 350 [get_ports -filter "direction == input" core*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" core*]
set_output_delay {*}$outside -max 350 [get_ports -filter "direction == output" core*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" core*]

# walker ports
set_input_delay {*}$outside -max 550 [get_ports -filter "direction == input" walker*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" walker*]
set_output_delay {*}$outside -max 550 [get_ports -filter "direction == output" walker*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" walker*]

# reset and scan
set_input_delay {*}$outside -max 300 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
