# Abstract views of a placed partition, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_ODB)
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Keep the clock's source latency out of the model's arcs
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set name $::env(DESIGN_NAME)
write_timing_model -corner $corner -library_name ${name}_$corner $::env(ABSTRACT_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
}
puts "abstract: $name at $corner written"
