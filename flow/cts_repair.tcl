# SRAM clocks and timing repair after the clock tree

source $::env(PDCP_ROOT)/flow/stage_report.tcl
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Find the leaf buffers of the register tree that carry the clock upright,
# following buffers and inverters but no clock gate
set leaves {}
set queue [list [list $clock_net 0]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net inverted
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set master_name [$master getName]
    if {[regexp {^(BUF|INV|CKINV)} $master_name]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ [string match INV* $master_name]}]]
        }
      }
    } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers && !$inverted} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
        set parent [[$driver findITerm A] getNet]
        lappend leaves [list $parent [[$driver getMaster] getName] {*}[lrange [$iterm getAvgXY] 1 2]]
      }
    }
  }
}
if {![llength $leaves]} {
  error "cts: no leaf net of the register tree found under [$clock_net getName]"
}

# Give each SRAM clock pin a buffer of its own outside the pin's edge, driven
# from the net above the nearest leaf buffer. A clock pin loads 25 fF, as
# much as a whole leaf, and hung on a leaf it slowed that leaf's registers by
# 80 ps. The buffer is the tree's most common leaf cell, since the nearest
# leaf's own cell was at times a BUFx24, 6 ps slower there.
set dbu [$block getDbUnitsPerMicron]
set leaf_cells {}
foreach leaf $leaves {
  dict incr leaf_cells [lindex $leaf 1]
}
set leaf_cell [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_cells] 0]
puts "cts: SRAM clock buffers are $leaf_cell, the cell of [dict get $leaf_cells $leaf_cell] of [llength $leaves] leaves"
set count 0
foreach iterm $::sram_clock_pins {
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf parent master_name leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent [lindex $best 0]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_cell] sram_clock_buffer_$count]
  set net [odb::dbNet_create $block sram_clock_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set macro [[$iterm getInst] getBBox]
  set side [expr {$x - [$macro xMin] < [$macro xMax] - $x ? -1 : 1}]
  $buffer setLocation [expr {$x + $side * 2 * $dbu}] $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s on %s from %s, leaf driver %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$buffer getName] [$parent getName] [expr {double($best_distance) / $dbu}]]
  incr count
}
global_connect

# Read the constraints again with the tree built, so that the port delays
# count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_tree $::env(PDCP_REPORTS)

# Repair setup, then hold at both corners
repair_timing_helper
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage cts_repair $::env(PDCP_REPORTS)
report_cts -out_file $::env(PDCP_REPORTS)/cts_tree.rpt
