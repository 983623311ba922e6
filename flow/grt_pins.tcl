# SRAM pin columns before the global route

# Keep M5 off each SRAM's pin column, so that the router leaves every pin
# on M4 into the logic. Where M5 was free over the column, the router took
# the pins up by stacked vias onto the one M5 track along the edge, and the
# lane's detailed route stalled there with a thousand shorts and spacing
# faults. The pin columns that an M5 strap happened to cover routed clean.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M5]
set margin [expr {round(0.06 * $dbu)}]
set columns 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} continue
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  odb::dbObstruction_create $block $layer [expr {$x0 - $margin}] $y0 [expr {$x1 + $margin}] $y1
  incr columns
}
puts "grt: M5 kept off $columns SRAM pin columns"
