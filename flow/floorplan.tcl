# Die and core of each level

source $::env(PDCP_ROOT)/flow/macros.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Starting utilization and the grid of the core's corners
set target_utilization 0.46
set core_margin 2.16
set x_step 0.432
set y_step 2.16

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}
}

proc round_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# Area of the union of rectangles {x0 y0 x1 y1}, by strips between the edges
proc union_area {rects} {
  set xs {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    lappend xs $x0 $x1
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0.0
    set top -1e9
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if {$y1 <= $top} continue
      set covered [expr {$covered + $y1 - max($y0, $top)}]
      set top $y1
    }
    set area [expr {$area + ($right - $left) * $covered}]
  }
  return $area
}

# Core area taken by the macros and their halos
proc blocked_area {plan core_width core_height} {
  set rects {}
  foreach entry $plan {
    lassign $entry inst x y orient
    lassign [macro_size $inst] width height
    lappend rects [list \
      [expr {max(0.0, $x - $::macro_halo)}] [expr {max(0.0, $y - $::macro_halo)}] \
      [expr {min($core_width, $x + $width + $::macro_halo)}] \
      [expr {min($core_height, $y + $height + $::macro_halo)}]]
  }
  union_area $rects
}

# Count the synthesized standard cells, registers and SRAM inputs
set cell_area 0.0
set scan_growth 0.0
set flops 0
set sram_inputs 0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    if {[string match fake* $name]} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
          incr sram_inputs
        }
      }
    }
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive flavour]} {
    incr flops
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin ne "NULL"} {
      set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    }
  }
}

# Estimate the growth up to routing: scan flops, hold buffers on the SRAM
# inputs (about four BUFx2 each), a clock buffer per 20 registers, and repair
set buffer_area [master_area [$db findMaster BUFx2_ASAP7_75t_R]]
set clock_buffer_area [master_area [$db findMaster BUFx4_ASAP7_75t_R]]
set hold_growth [expr {$sram_inputs * 4 * $buffer_area}]
set tree_growth [expr {$flops / 20.0 * $clock_buffer_area}]
set repair_growth [expr {0.10 * $cell_area}]
set grown_area [expr {$cell_area + $scan_growth + $hold_growth + $tree_growth + $repair_growth}]
puts [format "floorplan: %s has %.1f um2 of standard cells, %d scan candidates, %d SRAM inputs" \
  $::env(DESIGN_NAME) $cell_area $flops $sram_inputs]
puts [format "floorplan: growth scan %.1f, hold %.1f, clock tree %.1f, repair %.1f, total %.1f um2" \
  $scan_growth $hold_growth $tree_growth $repair_growth [expr {$grown_area - $cell_area}]]

# Keep a partition's core as it was at the netlist freeze, where the die
# area goals were set. A later RTL change moves the derived width by a
# fraction of a percent, and a lane of another width no longer puts its
# centre a whole number of top strap pitches from delivery's.
proc keep_frozen_outline {width height min_width} {
  upvar core_width core_width core_height core_height
  puts [format "floorplan: derived core %.3f x %.3f um, frozen core %.3f x %.3f um kept" \
    $core_width $core_height $width $height]
  if {abs($height - $core_height) > 1e-3} {
    error "floorplan: the derived core height differs from the frozen one, so the macro plan would change"
  }
  if {$width < $min_width - 1e-3} {
    error [format "floorplan: the macros need a core %.3f um wide" $min_width]
  }
  set core_width $width
}

# Size the core from the macro arrangement
switch $::env(DESIGN_NAME) {
  pdcp_lane {
    # Height for a 3:2 top: with lanes of width W and height H stacked two
    # high beside a centre column of width C (delivery and its two channels),
    # a channel c and a port strip p, the die is 3:2 when
    # 2 W + C = 1.5 (2 H + c + p). With W H the lane's area at 46% that
    # gives H. Width from the utilization, at least the regfile row.
    set column 138.0
    set slope [expr {$column / 2.0 - 0.75 * ($::partition_channel + 20.0)}]
    set trial [lane_plan 1000.0]
    set blocked [blocked_area [dict get $trial plan] 1e6 1000.0]
    set lane_area [expr {$cell_area / $target_utilization + $blocked}]
    set core_height [expr {($slope + sqrt($slope * $slope + 6.0 * $lane_area)) / 3.0}]
    set core_height [round_up [expr {max($core_height, [dict get $trial min_height])}] $y_step]
    set arrangement [lane_plan $core_height]
    set blocked [blocked_area [dict get $arrangement plan] 1e6 $core_height]
    set core_width [expr {($cell_area / $target_utilization + $blocked) / $core_height}]
    set core_width [round_up [expr {max($core_width, [dict get $arrangement min_width])}] $x_step]
    keep_frozen_outline 164.160 142.560 [dict get $arrangement min_width]
  }
  pdcp_delivery {
    # Height from the tallest column with a strip above and below it for the
    # north and south ports, width from the utilization
    set arrangement [delivery_plan 1000.0 1000.0]
    set core_height [round_up [dict get $arrangement min_height] $y_step]
    set blocked [blocked_area [dict get [delivery_plan 1000.0 $core_height] plan] 1e6 $core_height]
    set core_width [expr {($cell_area / $target_utilization + $blocked) / $core_height}]
    set core_width [round_up [expr {max($core_width, [dict get $arrangement min_width])}] $x_step]
    keep_frozen_outline 113.184 125.280 [dict get $arrangement min_width]
  }
  pdcp_top {
    # A 3:2 die around the partitions: the port strip is at least 20 um tall,
    # and either it or a margin at the west and east edges takes the rest
    set port_strip 20.0
    set lanes [macro_instances pdcp_lane]
    lassign [macro_size [lindex $lanes 0]] lane_width lane_height
    lassign [macro_size [lindex [macro_instances pdcp_delivery] 0]] delivery_width delivery_height
    set least_width [expr {2 * $lane_width + $delivery_width + 2 * $::partition_channel}]
    set least_height [expr {2 * $lane_height + $::partition_channel + $port_strip}]
    if {$least_width + 2 * $core_margin >= 1.5 * ($least_height + 2 * $core_margin)} {
      set core_width [round_up $least_width $x_step]
      set core_height [round_up [expr {($core_width + 2 * $core_margin) / 1.5 - 2 * $core_margin}] $y_step]
    } else {
      set core_height [round_up $least_height $y_step]
      set core_width [round_up [expr {1.5 * ($core_height + 2 * $core_margin) - 2 * $core_margin}] $x_step]
    }
    set blocked [blocked_area [dict get [top_plan $core_width $core_height] plan] $core_width $core_height]
  }
}

# Report the derivation, then hand the outline to the flow
set free [expr {$core_width * $core_height - $blocked}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um (ratio %.3f)" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "floorplan: macros and halos take %.1f um2, %.1f um2 are left for cells" $blocked $free]
puts [format "floorplan: starting utilization %.1f%%, %.1f%% with the expected growth" \
  [expr {100.0 * $cell_area / $free}] [expr {100.0 * $grown_area / $free}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
  [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
