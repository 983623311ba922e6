# Delivery partition, scan shift

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan controls
# The tester holds scan_mode high through shift and capture. scan_en is left
# free and timed at the ports below, for its fall ahead of the capture edge
# and its rise after it.
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Derate the SRAM macros by 10%, since they have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fake*]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Partition ports
# The 60% rule of the functional mode holds at the shift period too (6000 ps),
# and scan_en takes it like the data inputs.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [get_ports -filter "direction == input" {rel* tmr* cfg_* tick egr* exc_* scan_in* scan_en}]
set data_outputs [get_ports -filter "direction == output" {rel* tmr* cfg_* egr* exc_* init_done scan_out*}]
set_input_delay {*}$outside -max 6000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 6000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Reset
# scan_mode bypasses the reset synchronizer, so the tester drives rst_n as a
# synchronous input here.
set_input_delay {*}$outside -max 6000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
