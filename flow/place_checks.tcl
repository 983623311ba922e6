# Checks and timing of a placed level

# These checks were seen to fail on a copy of the placed lane (CHECK_ODB) with
# handle bank 1 moved onto bank 0 and one register's VDD and CLK unhooked:
# unclocked register, illegal placement, macro overlap and loose supply pin.

# Load the placed level, or a copy of it named by CHECK_ODB
source $::env(SCRIPTS_DIR)/load.tcl
if {[info exists ::env(CHECK_ODB)]} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(CHECK_ODB)
  read_sdc $::env(RESULTS_DIR)/3_place.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  load_design 3_place.odb 3_place.sdc
}
estimate_parasitics -placement

set reports $::env(CHECK_REPORTS)
set block [ord::get_db_block]
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "PASS: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

# Report every endpoint without a constraint and every unclocked register
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $reports/check_setup.rpt
set setup_lines [split [string trim [read [set handle [open $reports/check_setup.rpt]]]] "\n"]
close $handle
set setup_lines [lsearch -all -inline -not -regexp $setup_lines {^\s*$|generated-by}]
verdict [expr {[llength $setup_lines] == 0}] \
  "no unconstrained endpoint, unclocked register or loop ([llength $setup_lines] report lines, check_setup.rpt)"
report_checks -unconstrained -path_delay max -group_path_count 5 -format end > $reports/unconstrained.rpt

# Check that the placement is legal
set illegal [catch {check_placement -verbose} placement_result]
verdict [expr {!$illegal}] "placement is legal"

# Check that every macro is fixed, inside the core and free of overlaps
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_macros {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad_macros [$inst getName]
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend bad_macros "[$first getName]/[$second getName]"
    }
  }
}
verdict [expr {[llength $bad_macros] == 0}] \
  "[llength $macros] macros fixed inside the core without overlap $bad_macros"

# Check that every supply pin is on its net, and that both nets are whole
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
verdict [expr {[llength $loose] == 0}] "every supply pin is connected ([llength $loose] loose) [lrange $loose 0 9]"
foreach net {VDD VSS} {
  set broken [catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt} grid_result]
  verdict [expr {!$broken}] "grid of $net is connected"
}

# Report timing at the slow corner with the flow's constraints
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 \
  > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/hold_paths.rpt
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
puts [format "WNS %.1f ps" [expr {$worst * 1e12}]]
puts [format "TNS %.1f ps" [expr {$total * 1e12}]]
report_design_area

puts "place checks done, $failures failures"
if {$failures} {
  exit 1
}
