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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# issue bus, arriving by 550 ps
set_input_delay {*}$outside -max 550 [get_ports issue_*]
set_input_delay {*}$outside -min 0 [get_ports issue_*]

# result bus, leaving 250 ps after the edge
set_output_delay {*}$outside -max 750 [get_ports result_*]
set_output_delay {*}$outside -min 0 [get_ports result_*]

# feedthrough: the walker packet reaches feed_in by 550 ps, like the issue
# bus, and gets 150 ps to feed_out plus the clock uncertainty
set_input_delay {*}$outside -max 550 [get_ports feed_in*]
set_input_delay {*}$outside -min 0 [get_ports feed_in*]
set_output_delay {*}$outside -max 270 [get_ports feed_out*]
set_output_delay {*}$outside -min 0 [get_ports feed_out*]

# reset and scan
set_input_delay {*}$outside -max 300 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
