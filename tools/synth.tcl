# Synthesis of one level at the slow corner

lassign $argv level out_dir sdc vts
set files [lrange $argv 4 end]
set_thread_count 4

# Read the slow corner, standard cells first so that their units hold
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $vts {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Read the SRAM macros
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

# Bar cells that layout avoids and flip-flops without a scan twin
# The scan flip-flop SDFH has QN only, so plain registers map to DFFHQN and
# never to DFFHQx4. DFFASRHQNx1 stays free for the reset synchronizers, which
# scan_mode bypasses and which no chain passes through.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHL* DLL*}

# Free the clock gate that pdcp_clock_gate instantiates
unset_dont_use ICGx1_ASAP7_75t_*

# Keep registers as written, and their polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL
# The top is built alone, with its partitions as black boxes.
if {$level eq "pdcp_top"} {
  read_rtl -top $level -blackbox pdcp_lane -blackbox pdcp_delivery {*}$files
} else {
  read_rtl -top $level {*}$files
}

# Name the resets, which every level synchronizes itself
if {$level eq "pdcp_top"} {
  set_reset_inputs {rst_n tb_rst_n}
} else {
  set_reset_inputs rst_n
}

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc

# Keep every instantiated clock gate, also one that is always enabled
set clock_gates [get_cells *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Keep each reset synchronizer and its scan bypass as written. Built into
# the logic that reads it, the bypass let the raw reset reach thousands of
# registers past the case analysis of scan_mode, which the reset crossing
# check fails.
set reset_synchronizers [get_cells *reset_sync]
if {[llength $reset_synchronizers]} {
  set_dont_touch $reset_synchronizers
}

# Build the netlist
synthesize -stages $out_dir/stages

# Report
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_worst_slack -max > $out_dir/slack.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate > $out_dir/estimate.rpt

# Write the netlist
write_netlist $out_dir/$level.v
