# Scan shift mode after the clock tree and on the final layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PDCP_ROOT)/flow/stage_report.tcl
source $::env(PDCP_ROOT)/flow/scan_enable.tcl
set stage $::env(SHIFT_STAGE)
read_db $::env(RESULTS_DIR)/[dict get {cts 4_1_cts.odb final 6_final.odb} $stage]

# Read the shift constraints with the tree built. Read them again once the
# wires are known, since the port budgets take as their reference the
# register nearest the mean clock arrival, and without wires the first
# reading took one clocked 200 ps early at the top.
proc read_shift_constraints {} {
  set ::clock_tree_built 1
  source $::env(SHIFT_SDC_FILE)
  set_propagated_clock [all_clocks]
}
read_shift_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

# Repair hold in shift mode as well. The functional constraints drop the hold
# check of rst_n, which shift mode times as a synchronous input, and the
# reset synchronizers' removal then missed by 60 ps at the slow corner.
if {$stage eq "cts"} {
  set_dont_use $::env(DONT_USE_CELLS)
  estimate_parasitics -placement
  read_shift_constraints
  report_scan_enable shift_tree

  # Repair slew, capacitance and fanout here too, because only shift mode
  # times scan_en and so reaches its tree. Hold the output ports to 250 ps
  # of slew in this session, since no constraint limits a port's own wire
  # and the level above adds its wire and buffer to the pin's load. A lane
  # output driven across 33 fF of wire read 326 ps at sign-off, and the
  # top's net from it then broke the kit's 320 ps limit at every lane.
  set_max_transition 250 [all_outputs]
  repair_design -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_stage cts_shift $::env(PDCP_REPORTS)
  report_scan_enable cts_shift
  write_db $::env(RESULTS_DIR)/4_cts.odb
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  read_shift_constraints
  report_stage final_shift $::env(PDCP_REPORTS)
  report_scan_enable final_shift
}
puts "shift: $stage done"
