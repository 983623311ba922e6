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
set macro_buffers {}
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
  lappend macro_buffers [list $buffer $iterm]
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

# Move a macro's clock buffer up the tree while its pin is clocked well after
# its target, and keep the tap nearest the target. A hardened partition's
# target is the registers' mean less the partition's own insertion delay, so
# that its registers are clocked with the level's, where the port budgets
# count from. An SRAM's target is the mean itself.
proc macro_clock_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins [string map {[ \[ ] \]} $name]] arrival_max_rise]
}

# Read a partition's insertion delay from its slow timing view, midway
# between the early and late clock tree paths at a 40 ps input slew
proc partition_insertion {master pin} {
  foreach view $::env(SLOW_LIB_FILES) {
    if {[file tail $view] ne "${master}_slow.lib"} continue
    set handle [open $view]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin\")" $text]
    set paths {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      set arc [string first "timing_type : $kind;" $text $start]
      set open [string first "values(\"" $text $arc]
      set close [string first "\"" $text [expr {$open + 8}]]
      if {$start < 0 || $arc < 0 || $open < 0 || $close < 0} {
        error "cts: no $kind on $master/$pin in $view"
      }
      set values [string range $text [expr {$open + 8}] [expr {$close - 1}]]
      lappend paths [lindex [split $values ,] 4]
    }
    return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
  }
  return 0.0
}

# Points at even steps along a path of corners, the first at its start
proc path_points {corners count} {
  set lengths {}
  set total 0.0
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    set length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  set points {}
  for {set step 0} {$step < $count} {incr step} {
    set distance [expr {$total * $step / double($count)}]
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] length $lengths {
      if {$distance <= $length || $b eq [lindex $corners end]} {
        set ratio [expr {$length > 0 ? $distance / $length : 0.0}]
        lappend points [list [expr {round([lindex $a 0] + $ratio * ([lindex $b 0] - [lindex $a 0]))}] \
          [expr {round([lindex $a 1] + $ratio * ([lindex $b 1] - [lindex $a 1]))}]]
        break
      }
      set distance [expr {$distance - $length}]
    }
  }
  return $points
}

# Build a partition's clock spine of count buffers from the clock port to the
# buffer at its pin, and return the new buffers and nets
proc build_spine {name corners count pin_buffer root_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set previous $root_net
  set built {}
  set step 0
  foreach point [path_points $corners $count] {
    set buffer [odb::dbInst_create $block $master ${name}_clock_spine_buffer_$step]
    set net [odb::dbNet_create $block ${name}_clock_spine_$step]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    lappend built $buffer $net
    set previous $net
    incr step
  }
  set input [$pin_buffer findITerm A]
  $input disconnect
  $input connect $previous
  return $built
}

proc remove_spine {built} {
  foreach {buffer net} $built {
    odb::dbInst_destroy $buffer
  }
  foreach {buffer net} $built {
    odb::dbNet_destroy $net
  }
}

# The flow sources this file inside a procedure, so the procedures below
# share these through the global namespace
set tolerance 15.0
set port_box [[$block findBTerm clk] getBBox]
set ::port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set ::port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set ::dbu $dbu
set ::clock_net $clock_net
set ::spines [dict create]

# Path of a partition's spine: down from the clock port, across above any
# partition in its way, and along the channel beside the pin
proc spine_corners {inst buffer} {
  global port_x port_y dbu
  set block [ord::get_db_block]
  lassign [lrange [$buffer getLocation] 0 1] end_x end_y
  set low [expr {min($port_x, $end_x)}]
  set high [expr {max($port_x, $end_x)}]
  set across [expr {max($end_y, 0)}]
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock] || $other eq $inst} continue
    set box [$other getBBox]
    if {[$box xMax] < $low || [$box xMin] > $high || [$box yMax] >= $port_y} continue
    if {[$box yMin] <= $end_y && [$box yMax] >= $end_y} {
      set across [expr {max($across, [$box yMax] + 5 * $dbu)}]
    }
  }
  return [list [list $port_x [expr {$port_y - 2 * $dbu}]] [list $port_x $across] [list $end_x $across] [list $end_x $end_y]]
}

# Give a partition the spine, one to sixteen buffers long, that brings its pin
# nearest the target, and return how late the pin is then. Eight buffers
# left delivery, whose own tree is short, 35 ps early.
proc place_spine {entry target} {
  global clock_net spines
  lassign $entry buffer iterm
  set inst [$iterm getInst]
  if {[dict exists $spines [$inst getName]]} {
    remove_spine [dict get $spines [$inst getName]]
  }
  set corners [spine_corners $inst $buffer]
  set best_count -1
  set best 0.0
  for {set count 1} {$count <= 16} {incr count} {
    set built [build_spine [$inst getName] $corners $count $buffer $clock_net]
    estimate_parasitics -placement
    set late [expr {[macro_clock_arrival $iterm] - $target}]
    remove_spine $built
    if {$best_count < 0 || abs($late) < abs($best)} {
      set best $late
      set best_count $count
    }
  }
  dict set spines [$inst getName] [build_spine [$inst getName] $corners $best_count $buffer $clock_net]
  estimate_parasitics -placement
  return [list [expr {[macro_clock_arrival $iterm] - $target}] $best_count]
}

# Delay the level's own tree by one more buffer at its root, ahead of the
# buffers that the port net already drives other than the spines
proc delay_register_tree {step} {
  global clock_net spines port_x port_y dbu
  set block [ord::get_db_block]
  set spine_inputs {}
  dict for {name built} $spines {
    lappend spine_inputs [lindex $built 0]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] clock_root_delay_buffer_$step]
  set net [odb::dbNet_create $block clock_root_delay_$step]
  $net setSigType CLOCK
  foreach load [$clock_net getITerms] {
    if {![$load isInputSignal] || [$load getInst] in $spine_inputs} continue
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $port_x [expr {$port_y - (4 + 2 * $step) * $dbu}]
  $buffer setPlacementStatus PLACED
}

set partitions {}
set memories {}
foreach entry $macro_buffers {
  lassign $entry buffer iterm
  set inst [$iterm getInst]
  set insertion [partition_insertion [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
  if {$insertion > 0} {
    lappend partitions [list $entry $insertion [expr {[macro_clock_arrival $iterm]}]]
  } else {
    lappend memories $entry
  }
}

# Hardened partitions: a spine each from the clock port. Where even the
# shortest spine clocks a partition late, the level's own tree is delayed at
# its root by as many buffers as that takes, and the spines are fitted again.
set mean [mean_clock_arrival clk slow]
set worst 0.0
foreach partition $partitions {
  lassign $partition entry insertion
  lassign [place_spine $entry [expr {$mean - $insertion}]] late
  set worst [expr {max($worst, $late)}]
}
set first_mean $mean
set delays 0
while {$worst > $tolerance && $delays < 8} {
  delay_register_tree $delays
  incr delays
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set worst 0.0
  foreach partition $partitions {
    lassign $partition entry insertion
    lassign [place_spine $entry [expr {$mean - $insertion}]] late
    set worst [expr {max($worst, $late)}]
  }
}
if {[llength $partitions]} {
  puts [format "cts: the level's tree delayed by %d buffers at its root, registers' mean %.1f ps, %.1f ps before" \
    $delays $mean $first_mean]
}
foreach partition $partitions {
  lassign $partition entry insertion before
  lassign $entry buffer iterm
  set target [expr {$mean - $insertion}]
  set count [expr {[llength [dict get $::spines [[$iterm getInst] getName]]] / 2}]
  puts [format "cts: %s/%s clocked %+.1f ps from its target of %.1f ps (insertion %.1f) by a spine of %d buffers, %.1f ps before" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {[macro_clock_arrival $iterm] - $target}] \
    $target $insertion $count $before]
}

# SRAMs: climb from the nearest leaf's parent while the pin is late
foreach entry $memories {
  lassign $entry buffer iterm
  set inst [$iterm getInst]
  set target $mean
  set input [$buffer findITerm A]
  set first [expr {[macro_clock_arrival $iterm] - $target}]
  set best_net [$input getNet]
  set best $first
  set net $best_net
  while {$best > $tolerance} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set late [expr {[macro_clock_arrival $iterm] - $target}]
    if {abs($late) >= abs($best)} break
    set best $late
    set best_net $net
  }
  if {[$input getNet] ne $best_net} {
    $input disconnect
    $input connect $best_net
    estimate_parasitics -placement
  }
  puts [format "cts: %s/%s clocked %+.1f ps from its target of %.1f ps, %+.1f ps before, from %s" \
    [$inst getName] [[$iterm getMTerm] getName] $best $target $first [$best_net getName]]
}
# Read the constraints once more, so that the port delays take their
# reference register from the tree as it now stands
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
