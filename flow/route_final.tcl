# Final database, extraction and timing of a routed level

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PDCP_ROOT)/flow/stage_report.tcl
set_propagated_clock [all_clocks]

# Join the supply pins of the tree, repair and filler cells
global_connect

# Take away the M5 blockages over the SRAM pin columns, which only steered
# the router and would read as shorts with the supply straps they cross
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "final: $removed M5 blockages over SRAM pin columns removed"

# Rename the nets that carry a port's name but not the port. Scan stitching
# moves each scan-out port from its tie net to the chain's last flop, and the
# tie net keeps the port's name, which a reader of the DEF or the netlist then
# joins to the port.
set renamed 0
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "[string map {[ _ ] _} [$net getName]]tie"
    incr renamed
  }
}
puts "final: $renamed nets renamed off a port's name"

write_db $::env(RESULTS_DIR)/6_final.odb

# Write the DEF and netlist that the GDS merge and the hand-off views read
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

# Extract once and give the result to each corner on its own, since a
# single read_spef left the fast corner's hold a few picoseconds off
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_stage final $::env(PDCP_REPORTS)

# Check the design rules and antennas of the final layout
drt::check_drc -output_file $::env(PDCP_REPORTS)/final_drc.rpt
set handle [open $::env(PDCP_REPORTS)/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "final: $violations design rule violations"
set antennas [check_antennas -report_file $::env(PDCP_REPORTS)/final_antennas.rpt]
puts "final: $antennas nets over the antenna ratio"
puts "final: done"
