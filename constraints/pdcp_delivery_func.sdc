# Delivery partition, functional mode

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan controls
# The chip ties scan_mode and scan_en low in functional use. The shift mode
# times scan_en as a data input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Every data port is registered inside delivery. Input and output delays of
# 60% of the period (705.6 ps) leave at most 40% (470.4 ps) to any path
# through a port inside delivery, so two partitions joined across the top
# keep 20% of the period (235.2 ps) for the top's wire and repeaters.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [get_ports -filter "direction == input" {rel* tmr* cfg_* tick egr* exc_*}]
set data_outputs [get_ports -filter "direction == output" {rel* tmr* cfg_* egr* exc_* init_done}]
set_input_delay {*}$outside -max 705.6 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 705.6 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Scan chain ends
# Scan ports are timed in functional mode as well, so that no endpoint is left
# without a constraint once the chains are stitched.
set_input_delay {*}$outside -max 705.6 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 705.6 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Reset
# rst_n asserts asynchronously and is released through the partition's own
# synchronizer. Bound its path to the synchronizer's clear pins to one period
# instead of a recovery check against a port delay, and drop the hold check,
# because a release is resampled twice before any register sees it.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
