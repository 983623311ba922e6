# Global route of a placed level for its congestion

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# Route once with congestion allowed, so that the report shows where it is
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(CONGESTION_REPORT)
estimate_parasitics -global_routing
puts [format "congestion: WNS %.1f ps after global route" [expr {[sta::worst_slack_cmd max] * 1e12}]]
