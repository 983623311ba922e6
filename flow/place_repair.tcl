# Setup repair after detailed placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Repair setup only, since hold is repaired once the clock tree gives real skew
repair_timing -setup -repair_tns 100

# Legalize the resized and new cells
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement

estimate_parasitics -placement
puts [format "repair: WNS %.1f ps, TNS %.1f ps, %.1f um2 of cells" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[rsz::design_area] * 1e12}]]
write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
