# Setup and hold of a routed partition at both corners in one mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
set label $::env(TIMING_LABEL)
set mode $::env(TIMING_MODE)
set dir $::env(TIMING_DIR)

# Extract the wires once a revision and give them to each corner
set spef $dir/$label.spef
if {![file exists $spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Read the mode's constraints with the clock tree as built
set ::clock_tree_built 1
source $::env(PDCP_ROOT)/constraints/$::env(DESIGN_NAME)_$mode.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  puts [format "timing: %s %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $label $mode $corner [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 > $dir/${label}_${mode}_${corner}_setup.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $dir/${label}_${mode}_${corner}_hold.rpt
}
puts "timing: done"
