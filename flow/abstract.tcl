# Hand-off views of a routed partition, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_ODB)
read_sdc $::env(ABSTRACT_SDC)

# Time the built tree with the final extraction
set_propagated_clock [all_clocks]
set corner $::env(CORNERS)
read_spef -corner $corner $::env(ABSTRACT_SPEF)

# Keep the clock's source latency out of the model's arcs
set_clock_latency -source 0 [all_clocks]

set name $::env(DESIGN_NAME)
set view $::env(ABSTRACT_DIR)/${name}_$corner.lib
write_timing_model -corner $corner -library_name ${name}_$corner $view

# Mark the checks on each reset input as recovery and removal. The model
# writes the recovery of a reset synchronizer as a setup check, and the level
# above would then time the asynchronous reset as data. ABSTRACT_RESETS names
# the reset inputs, rst_n alone unless set.
set resets rst_n
if {[info exists ::env(ABSTRACT_RESETS)]} {
  set resets $::env(ABSTRACT_RESETS)
}
set handle [open $view]
set text [read $handle]
close $handle
foreach reset $resets {
  set start [string first "pin(\"$reset\")" $text]
  if {$start < 0} {
    error "abstract: no $reset pin in $view"
  }
  set end [string first {pin(} $text [expr {$start + 10}]]
  if {$end < 0} {
    set end [string length $text]
  }
  set block [string range $text $start [expr {$end - 1}]]
  set block [string map {setup_rising recovery_rising hold_rising removal_rising} $block]
  set text [string replace $text $start [expr {$end - 1}] $block]
}
set handle [open $view w]
puts -nonewline $handle $text
close $handle
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
  write_verilog $::env(ABSTRACT_DIR)/$name.v
}
puts "abstract: $name at $corner written"
