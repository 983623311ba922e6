# Engine top, functional mode

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Time-base clock
create_clock -name tb_clk -period 8000 [get_ports tb_clk]
set_clock_uncertainty -setup 35 [get_clocks tb_clk]
set_clock_uncertainty -hold 8 [get_clocks tb_clk]

# Scan controls
# The chip ties scan_mode and scan_en low in functional use. The shift mode
# times scan_en as a data input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Drivers and loads of the packet processor
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress legs
set ingress_inputs [get_ports {ing_a_valid ing_a_data[*] ing_b_valid ing_b_data[*]}]
set_input_delay {*}$outside -max 420 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 450 [get_ports {ing_a_ready ing_b_ready}]
set_output_delay {*}$outside -min 0 [get_ports {ing_a_ready ing_b_ready}]

# Egress streams
set egress_outputs [get_ports {egr_0_valid egr_0_data[*] egr_1_valid egr_1_data[*]}]
set_output_delay {*}$outside -max 450 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max 420 [get_ports {egr_0_ready egr_1_ready}]
set_input_delay {*}$outside -min 0 [get_ports {egr_0_ready egr_1_ready}]

# Exception stream
set exception_outputs [get_ports {exc_valid exc_data[*]}]
set_output_delay {*}$outside -max 600 $exception_outputs
set_output_delay {*}$outside -min 0 $exception_outputs
set_input_delay {*}$outside -max 420 [get_ports exc_ready]
set_input_delay {*}$outside -min 0 [get_ports exc_ready]

# Scan chain ends
# Scan inputs carry the ingress budget in functional mode too, so that no
# endpoint is left without a constraint once the chains are stitched. Scan
# outputs are read only in shift mode, and most come from a lane's last flop
# across the die, so they keep a bound of 100 ps outside. Chain 7 is the
# time-base chain and is timed against tb_clk.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 102} {incr bit} {
  if {$bit != 7} {
    lappend core_scan_in [get_ports "scan_in\[$bit\]"]
    lappend core_scan_out [get_ports "scan_out\[$bit\]"]
  }
}
set_input_delay {*}$outside -max 420 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 100 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set tb_outside [at_mean_arrival tb_clk]
set_input_delay {*}$tb_outside -max 420 [get_ports {scan_in[7]}]
set_input_delay {*}$tb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$tb_outside -max 100 [get_ports {scan_out[7]}]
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
# The tick is the only signal from tb_clk to clk. It is a level one tb_clk
# cycle (8 ns) wide into a two-flop synchronizer, so only its delay matters.
# Bound it to one clk period so that the synchronizer samples it within a
# cycle of its launch, and drop the hold check, which is meaningless between
# asynchronous clocks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks tb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tb_clk] -to [get_clocks clk]

# Resets
# rst_n and tb_rst_n assert asynchronously and are released through a
# synchronizer in every level. Bound their paths to the synchronizers' clear
# pins to one core period instead of a recovery check against a port delay,
# and drop the hold check, because a release is resampled twice before any
# register sees it.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n tb_rst_n}]
set_false_path -hold -from [get_ports {rst_n tb_rst_n}]
