# Scan enable pins and tree

# Count the buffers and inverters between the scan_en port and its loads
proc scan_enable_buffers {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set count 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      incr count
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $count
}

# Report setup and hold of the scan flip-flops' SE pins at each corner, and
# stop where one of them has no check, since shift mode must time every one.
# The lane's final shift step stopped here with shift constraints that held
# scan_en at 1.
proc report_scan_enable {stage} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
  set buffers [scan_enable_buffers]
  foreach corner $::env(CORNERS) {
    set found {}
    foreach side {max min} {
      set paths [find_timing_paths -to $pins -path_delay $side -scenes $corner -sort_by_slack \
        -group_path_count [llength $pins] -endpoint_path_count 1]
      lappend found [llength $paths] [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    lassign $found setups setup holds hold
    puts [format "%s %s: %d SE pins, %d timed for setup, worst %s ps, %d for hold, worst %s ps, %d buffers from scan_en" \
      $stage $corner [llength $pins] $setups $setup $holds $hold $buffers]
    if {$setups < [llength $pins] || $holds < [llength $pins]} {
      error "$stage: [llength $pins] SE pins, but only $setups timed for setup and $holds for hold at $corner"
    }
  }
}
