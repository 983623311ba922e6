# Macro arrangement of each level

# Halo, pin channel and the channel between partitions
set ::macro_halo 2.0
set ::pin_channel 18.0
set ::partition_channel 10.0

# Pitch of the top's M7 supply straps, and the narrowest channel beside the
# delivery column. The top puts a pair of straps over the centre line of
# every partition (see the power grid script), so the partitions' centres
# must lie a whole number of pitches apart.
set ::top_strap_pitch 10.8
set ::least_column_channel 8.0

# Snap a plan offset down to the grid: x to a common multiple of the site and
# the M5 pitch, y to the M4 pitch, so that the SRAM pins land on tracks. The
# core's corner sits on both grids.
proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc grid_up {value} {
  expr {ceil($value / 0.432 - 1e-6) * 0.432}
}

proc macro_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}
}

# Give each level's plan in its own frame, the core's lower left corner at 0 0
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Lane: handle banks in the south-west, state and bitmap regfiles along the
# north edge, logic in the east half and in the pin channels. The SRAM pins
# sit on the macro's west edge, so R0 faces them west and MY east. No macro
# is turned by 90 degrees, so the SRAMs' M4 supply rails cross the M5 straps.
# The ports are on the east edge, and the top mirrors lanes 2 and 3.
proc lane_plan {core_height} {
  set banks [macro_instances fakeram_256x128]
  set states [macro_instances fakeregfile_128x64]
  set bitmaps [macro_instances fakeregfile_64x64]
  if {[llength $banks] != 4 || [llength $states] != 8 || [llength $bitmaps] != 1} {
    error "lane plan: expected 4 banks, 8 state regfiles and 1 bitmap"
  }
  lassign [macro_size [lindex $banks 0]] bank_width bank_height
  lassign [macro_size [lindex $states 0]] regfile_width regfile_height

  # Pair the banks back to back, so that two facing pin edges share a channel
  set plan {}
  set x 0.0
  foreach bank $banks orient {MY R0 MY R0} {
    lappend plan [list $bank $x 0.0 $orient]
    set x [grid_up [expr {$x + $bank_width + ($orient eq "MY" ? $::pin_channel : 0.0)}]]
  }
  set bank_edge $x

  # Line the north edge with the regfiles, the bitmap last beside the update logic
  set x 0.0
  set row_top $core_height
  foreach regfile [concat $states $bitmaps] orient {MY R0 MY R0 MY R0 MY R0 MY} {
    lassign [macro_size $regfile] width height
    lappend plan [list $regfile $x [expr {$row_top - $height}] $orient]
    set row_edge [expr {$x + $width + 2 * $::macro_halo}]
    set x [grid_up [expr {$x + $width + ($orient eq "MY" ? $::pin_channel : 0.0)}]]
  }

  dict create plan $plan min_width [expr {max($bank_edge + 40.0, $row_edge)}] \
    min_height [expr {$bank_height + $regfile_height + $::pin_channel}]
}

# Delivery: two back-to-back pairs of macro columns in the middle, ports on all
# four edges, logic west, between and east of the pairs
proc delivery_plan {core_width core_height} {
  set queue [macro_instances fakeram_256x128]
  set regfiles [macro_instances fakeregfile_128x64]
  if {[llength $queue] != 1 || [llength $regfiles] != 9} {
    error "delivery plan: expected 1 exception RAM and 9 regfiles"
  }
  set timers [lsearch -all -inline -glob [lmap r $regfiles {$r getName}] *timer*]
  set counters {}
  set timer {}
  foreach regfile $regfiles {
    if {[$regfile getName] in $timers} {
      set timer $regfile
    } else {
      lappend counters $regfile
    }
  }
  if {$timer eq "" || [llength $counters] != 8} {
    error "delivery plan: no timer table among the regfiles"
  }
  lassign [macro_size $queue] queue_width queue_height
  lassign [macro_size $timer] regfile_width regfile_height

  set columns [list \
    [list R0 $queue] \
    [list MY [lrange $counters 0 2]] \
    [list R0 [lrange $counters 3 5]] \
    [list MY [concat [lrange $counters 6 7] $timer]]]
  set macro_width [expr {$queue_width + 3 * $regfile_width}]
  set zone [expr {($core_width - $macro_width) / 3.0}]

  set plan {}
  set x [grid_up $zone]
  foreach column $columns {
    lassign $column orient members
    set height 0.0
    foreach member $members {
      set height [expr {$height + [lindex [macro_size $member] 1]}]
    }
    set y [snap [expr {($core_height - $height) / 2.0}] 0.048]
    set width 0.0
    foreach member $members {
      lassign [macro_size $member] member_width member_height
      lappend plan [list $member $x $y $orient]
      set y [expr {$y + $member_height}]
      set width $member_width
    }
    set x [grid_up [expr {$x + $width + ($orient eq "MY" ? $zone : 0.0)}]]
  }

  dict create plan $plan min_width [expr {$macro_width + 3 * $::pin_channel}] \
    min_height [expr {3 * $regfile_height + 24.0}]
}

# Top: lanes in the four corners above a port strip, delivery at the south end
# of the centre column, and a margin of top logic at the west and east edges
proc top_plan {core_width core_height} {
  set lanes [macro_instances pdcp_lane]
  set delivery [macro_instances pdcp_delivery]
  if {[llength $lanes] != 4 || [llength $delivery] != 1} {
    error "top plan: expected 4 lanes and 1 delivery"
  }
  foreach lane $lanes {
    dict set by_name [$lane getName] $lane
  }
  lassign [macro_size [lindex $lanes 0]] lane_width lane_height
  lassign [macro_size $delivery] delivery_width delivery_height

  # Channels beside the delivery column: the narrowest, from 8 um up, that
  # puts delivery's centre a whole number of strap pitches from each lane's
  # centre. Any extra width goes to the west and east margins.
  set half_sum [expr {($lane_width + $delivery_width) / 2.0}]
  set pitches [expr {ceil(($half_sum + $::least_column_channel) / $::top_strap_pitch - 1e-6)}]
  set channel [expr {$pitches * $::top_strap_pitch - $half_sum}]
  if {$channel > 12.0} {
    error "top plan: aligning the partitions to the strap pitch needs a $channel um channel"
  }
  set column [expr {$delivery_width + 2 * $channel}]
  set edge [expr {($core_width - 2 * $lane_width - $column) / 2.0}]
  set strip [expr {$core_height - 2 * $lane_height - $::partition_channel}]
  set north_y [expr {$strip + $lane_height + $::partition_channel}]
  set east_x [expr {$edge + $lane_width + $column}]

  set plan [list \
    [list [dict get $by_name u_lane0] $edge $north_y R0] \
    [list [dict get $by_name u_lane1] $edge $strip R0] \
    [list [dict get $by_name u_lane2] $east_x $north_y MY] \
    [list [dict get $by_name u_lane3] $east_x $strip MY] \
    [list $delivery [expr {$edge + $lane_width + $channel}] $strip R0]]

  dict create plan $plan edge $edge strip $strip column $column \
    lane_width $lane_width lane_height $lane_height \
    delivery_width $delivery_width delivery_height $delivery_height
}

# Place once the core exists, which the floorplan only measures
if {[llength [[ord::get_db_block] getRows]] > 0} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x [expr {[$core xMin] / double($dbu)}]
  set core_y [expr {[$core yMin] / double($dbu)}]
  set core_width [expr {[$core dx] / double($dbu)}]
  set core_height [expr {[$core dy] / double($dbu)}]

  switch $::env(DESIGN_NAME) {
    pdcp_lane { set arrangement [lane_plan $core_height] }
    pdcp_delivery { set arrangement [delivery_plan $core_width $core_height] }
    pdcp_top { set arrangement [top_plan $core_width $core_height] }
  }

  foreach entry [dict get $arrangement plan] {
    lassign $entry inst x y orient
    lassign [macro_size $inst] width height
    set x [format %.3f [expr {$core_x + [snap [expr {min($x, $core_width - $width)}] 0.432]}]]
    set y [format %.3f [expr {$core_y + [snap [expr {min($y, $core_height - $height)}] 0.048]}]]
    puts "macros: [$inst getName] ([[$inst getMaster] getName]) at $x $y $orient"
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}
