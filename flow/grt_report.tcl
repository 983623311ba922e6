# Antennas, congestion and timing after the global route

source $::env(PDCP_ROOT)/flow/stage_report.tcl

# Repair antennas on the global routes, keeping a margin below the ratios
repair_antennas -ratio_margin 20
check_placement -verbose
set antennas [check_antennas -report_file $::env(PDCP_REPORTS)/grt_antennas.rpt]
puts "grt: $antennas nets over the antenna ratio"

# Count the gcell edges over the derated capacity in the last congestion
# report; an overflow of the real capacity stops global_route itself
set edges 0
foreach report [list $::global_route_congestion_report \
    $::env(REPORTS_DIR)/congestion_post_repair_design.rpt \
    $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt \
    $::env(REPORTS_DIR)/congestion_post_recover_power.rpt] {
  if {![file exists $report]} continue
  set handle [open $report]
  set edges [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  set last_report $report
}
if {[info exists last_report]} {
  puts "grt: overflow 0, $edges gcell edges over the derated capacity ([file tail $last_report])"
} else {
  puts "grt: overflow 0, no congestion report, since no gcell edge is over the derated capacity"
}

estimate_parasitics -global_routing
report_stage grt $::env(PDCP_REPORTS)
