# Hold repair on the routed layout in one mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PDCP_ROOT)/flow/stage_report.tcl
source $::env(PDCP_ROOT)/flow/scan_enable.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
set block [ord::get_db_block]

# Extract the routed wires and read the mode's constraints after them, so
# that the port budgets take their reference register from the real tree
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]

set margin $::env(ECO_HOLD_MARGIN)
set before [sta::worst_slack -min]
puts [format "eco: hold WNS %.1f ps before repair, margin %.1f ps" $before $margin]
report_scan_enable eco_before
if {$before >= $margin} {
  puts "eco: nothing to repair"
  write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

# Repair hold with the extracted wires, and keep the old instances to find
# the new buffers afterwards
set old_instances {}
foreach inst [$block getInsts] {
  dict set old_instances [$inst getName] 1
}
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $margin -verbose
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Take the wires off every net that a new buffer touches, so that the router
# connects them anew, then route them
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $old_instances [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1

# Judge the result on a fresh extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
source $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]
puts [format "eco: hold WNS %.1f ps after repair" [sta::worst_slack -min]]
report_scan_enable eco_after
write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "eco: done"
