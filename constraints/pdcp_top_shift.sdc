# Engine top, scan shift

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name tb_clk -period 10000 [get_ports tb_clk]
set_clock_uncertainty -setup 35 [get_clocks tb_clk]
set_clock_uncertainty -hold 8 [get_clocks tb_clk]

# Scan controls
# The tester holds scan_mode high through shift and capture. scan_en is left
# free and timed at the ports below, for its fall ahead of the capture edge
# and its rise after it.
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Drivers and loads of the tester
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Tester ports of the core clock
# Every port takes 40% of the shift period (4000 ps) outside. scan_mode
# bypasses the reset synchronizers, so the tester drives rst_n as a
# synchronous input here. scan_en counts from clk alone, also into the
# time-base chain, because a delay against tb_clk would fall under the tick
# crossing's bound below.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set core_inputs [get_ports -filter "direction == input" {ing_* egr_* exc_* rst_n scan_en}]
set core_outputs [get_ports -filter "direction == output" {ing_* egr_* exc_*}]
for {set bit 0} {$bit < 102} {incr bit} {
  if {$bit != 7} {
    lappend core_inputs [get_ports "scan_in\[$bit\]"]
    lappend core_outputs [get_ports "scan_out\[$bit\]"]
  }
}
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Tester ports of the time-base clock
set tb_outside [at_mean_arrival tb_clk]
set_input_delay {*}$tb_outside -max 4000 [get_ports {tb_rst_n scan_in[7]}]
set_input_delay {*}$tb_outside -min 0 [get_ports {tb_rst_n scan_in[7]}]
set_output_delay {*}$tb_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$tb_outside -min 0 [get_ports {scan_out[7]}]

# Egress bits that delivery ties to zero
# An egress word has no data_hi or reg field and bit 119 is reserved, so
# delivery drives these bits from tie cells and its timing view has no arc to
# them. Hold them at zero here, as they are, so that the port registers
# behind them are not left without a constraint.
foreach stream {egr0_data egr1_data} {
  set bits [list 119]
  for {set bit 96} {$bit <= 107} {incr bit} {
    lappend bits $bit
  }
  for {set bit 32} {$bit <= 63} {incr bit} {
    lappend bits $bit
  }
  foreach bit $bits {
    set_case_analysis 0 [get_pins "u_delivery/$stream\[$bit\]"]
  }
}

# Time-base tick
# The tick crossing stays asynchronous while the tester runs both clocks.
# Bound it to one functional core period and drop its hold check, as in the
# functional mode.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks tb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tb_clk] -to [get_clocks clk]
