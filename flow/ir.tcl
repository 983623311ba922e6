# Static IR drop of a placed partition

# Read the placement, or the results of the stage that IR_STAGE names
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

# Take the SRAMs at the planned power and the cells at the default activity
# of the slow corner
set sram_power {fakeram_256x128 2.0e-3 fakeregfile_128x64 1.0e-3 fakeregfile_64x64 0.8e-3}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_power $master] -corner slow
  }
}
report_power -corner slow

# Feed each net over all its pins on the top grid layer, as the top does
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type FULL \
    -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
}
