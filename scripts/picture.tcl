# Layout pictures of a routed level

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lef_dir $flow_home/platforms/asap7/lef
set level $::env(PICTURE_LEVEL)
set out_dir [file normalize $::env(PICTURE_DIR)]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1800}]
set max_layer [expr {[info exists ::env(PICTURE_MAX_LAYER)] ? $::env(PICTURE_MAX_LAYER) : "M6"}]
set threads [expr {[info exists ::env(PICTURE_THREADS)] ? $::env(PICTURE_THREADS) : 2}]
set started [clock seconds]

# Report a step with the seconds since the start
proc progress {message} {
  puts [format "picture: %3d s %s" [expr {[clock seconds] - $::started}] $message]
}

# Stop where the GUI is missing, since every label needs it
if {![gui::enabled]} {
  puts "picture: ERROR run openroad with -gui (QT_QPA_PLATFORM=offscreen)"
  exit 1
}
set_thread_count $threads

# Read the kit, the SRAMs and, for the top, the partitions' abstracts
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $lef_dir/$macro.lef
}
if {$level eq "pdcp_top"} {
  foreach part {pdcp_lane pdcp_delivery} {
    read_lef $::env(PICTURE_VIEWS)/$part/views/$part.lef
  }
}
read_def $::env(PICTURE_DEF)
progress "read $::env(PICTURE_DEF)"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Label sizes in pixels
set pin_font 13
set macro_font 15
set title_font 20
set pin_gap 24
# Estimate a label's width in pixels
proc text_width {text size} {
  return [expr {[string length $text] * $size * 0.68}]
}

# Group signal pins by edge and bus
proc pin_groups {} {
  global block dbu die_x0 die_y0 die_x1 die_y1
  set groups [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set gaps [list [expr {$y - $die_y0}] S [expr {$die_y1 - $y}] N \
      [expr {$x - $die_x0}] W [expr {$die_x1 - $x}] E]
    set edge [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
    set name [$bterm getName]
    set index ""
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      set name $base
    }
    set along [expr {$edge in {S N} ? $x : $y}]
    dict lappend groups [list $edge $name] [list $along $index]
  }
  set result {}
  dict for {key members} $groups {
    lassign $key edge name
    set positions [lmap member $members {lindex $member 0}]
    set indices [lsearch -all -inline -not [lmap member $members {lindex $member 1}] {}]
    set text $name
    if {[llength $indices]} {
      set text "$name\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
    }
    set low [tcl::mathfunc::min {*}$positions]
    set high [tcl::mathfunc::max {*}$positions]
    lappend result [list $edge [expr {($low + $high) / 2.0}] $low $high $text]
  }
  return $result
}

# Stack south and north labels in rows
proc row_labels {labels um_per_pixel font} {
  set row_ends {}
  set placed {}
  foreach label [lsort -real -index 1 $labels] {
    lassign $label edge centre low high text
    set half [expr {([text_width $text $font] / 2.0 + 6) * $um_per_pixel}]
    set row 0
    while {$row < [llength $row_ends] && [lindex $row_ends $row] > $centre - $half} {
      incr row
    }
    if {$row == [llength $row_ends]} {
      lappend row_ends 0
    }
    lset row_ends $row [expr {$centre + $half}]
    lappend placed [list $centre $row $text]
  }
  return [list [llength $row_ends] $placed]
}

# Spread west and east labels along the edge
proc column_labels {labels um_per_pixel font low_limit high_limit} {
  set step [expr {($font + 3) * $um_per_pixel}]
  set positions {}
  set texts {}
  set last -1e9
  foreach label [lsort -real -index 1 $labels] {
    lassign $label edge centre low high text
    set last [expr {max($centre, $last + $step, $low_limit)}]
    lappend positions $last
    lappend texts $text
  }
  set next 1e9
  for {set i [expr {[llength $positions] - 1}]} {$i >= 0} {incr i -1} {
    set next [expr {min([lindex $positions $i], $next - $step, $high_limit)}]
    lset positions $i $next
  }
  return [lmap at $positions text $texts {list $at $text}]
}

# Find the picture area with room for the labels
set groups [pin_groups]
set side_text {W 0 E 0}
foreach group $groups {
  lassign $group edge centre low high text
  if {$edge in {W E}} {
    dict set side_text $edge [expr {max([dict get $side_text $edge], [text_width $text $pin_font])}]
  }
}
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
# Keep the labels clear of the pin markers, which the GUI draws about 2.5%
# of the die's larger side long whatever the scale.
foreach pass {1 2} {
  set side_pixels [expr {[dict get $side_text W] + [dict get $side_text E] + 2 * $pin_gap + 40}]
  set um_per_pixel [expr {$die_width / ($width - $side_pixels)}]
  set pin_gap [expr {max(24, int(0.025 * max($die_width, $die_height) / $um_per_pixel) + 8)}]
}
set side_pixels [expr {[dict get $side_text W] + [dict get $side_text E] + 2 * $pin_gap + 40}]
set um_per_pixel [expr {$die_width / ($width - $side_pixels)}]
set rows {S 0 N 0}
foreach edge {S N} {
  set labels [lsearch -all -inline -index 0 $groups $edge]
  lassign [row_labels $labels $um_per_pixel $pin_font] count placed
  dict set rows $edge $count
  dict set row_placed $edge $placed
}
set line [expr {($pin_font + 5) * $um_per_pixel}]
set area_x0 [expr {$die_x0 - ([dict get $side_text W] + $pin_gap + 20) * $um_per_pixel}]
set area_x1 [expr {$die_x1 + ([dict get $side_text E] + $pin_gap + 20) * $um_per_pixel}]
set area_y0 [expr {$die_y0 - ([dict get $rows S] + 1) * $line - ($pin_gap + 6) * $um_per_pixel}]
set area_y1 [expr {$die_y1 + ([dict get $rows N] + 1) * $line + ($pin_gap + $title_font + 16) * $um_per_pixel}]
set area [list $area_x0 $area_y0 $area_x1 $area_y1]
progress [format "area %.1f x %.1f um at %.3f um a pixel, %d pin groups" \
  [expr {$area_x1 - $area_x0}] [expr {$area_y1 - $area_y0}] $um_per_pixel [llength $groups]]

# Label the level's pins outside the die
proc label_pins {colour} {
  global groups row_placed line um_per_pixel pin_font pin_gap die_x0 die_y0 die_x1 die_y1
  set gap [expr {$pin_gap * $um_per_pixel}]
  foreach edge {S N} {
    foreach label [dict get $row_placed $edge] {
      lassign $label centre row text
      if {$edge eq "S"} {
        set y [expr {$die_y0 - $gap - $row * $line}]
        add_label -position [list $centre $y] -anchor "top center" -color $colour -size $pin_font $text
      } else {
        set y [expr {$die_y1 + $gap + $row * $line}]
        add_label -position [list $centre $y] -anchor "bottom center" -color $colour -size $pin_font $text
      }
    }
  }
  foreach edge {W E} {
    set labels [lsearch -all -inline -index 0 $groups $edge]
    set inset [expr {$pin_font * $um_per_pixel / 2}]
    foreach label [column_labels $labels $um_per_pixel $pin_font [expr {$die_y0 + $inset}] \
        [expr {$die_y1 - $inset}]] {
      lassign $label y text
      if {$edge eq "W"} {
        add_label -position [list [expr {$die_x0 - $gap}] $y] -anchor "right center" \
          -color $colour -size $pin_font $text
      } else {
        add_label -position [list [expr {$die_x1 + $gap}] $y] -anchor "left center" \
          -color $colour -size $pin_font $text
      }
    }
  }
}

# Join crowded pin groups by the first word of their names, such as
# tmr0_arm_ctx and tmr0_exp_gen to tmr0_*. An edge is crowded where its
# labels take more than three rows or run into the rows beside it.
proc merge_crowded {labels um_per_pixel font bottom top} {
  set crowded 0
  set margin [expr {4 * ($font + 4) * $um_per_pixel}]
  foreach edge {S N W E} {
    set own [lsearch -all -inline -index 0 $labels $edge]
    if {![llength $own]} continue
    if {$edge in {S N}} {
      set crowded [expr {$crowded || [lindex [row_labels $own $um_per_pixel $font] 0] > 3}]
    } elseif {[lsearch -index 0 $labels S] >= 0 || [lsearch -index 0 $labels N] >= 0} {
      set first [lindex [column_labels $own $um_per_pixel $font [expr {$bottom + $margin}] \
        [expr {$top - $margin}]] 0 0]
      set crowded [expr {$crowded || $first < $bottom + $margin}]
    }
  }
  if {!$crowded} {
    return $labels
  }
  set words [dict create]
  foreach label $labels {
    lassign $label edge centre low high text
    set word [lindex [split $text _] 0]
    if {$word ne $text} {
      set word "${word}_*"
    }
    dict lappend words [list $edge $word] $low $high
  }
  set result {}
  dict for {key ends} $words {
    lassign $key edge word
    set low [tcl::mathfunc::min {*}$ends]
    set high [tcl::mathfunc::max {*}$ends]
    lappend result [list $edge [expr {($low + $high) / 2.0}] $low $high $word]
  }
  return $result
}

# Label each partition's pins inside its outline
proc label_partition_pins {colour font} {
  global block dbu um_per_pixel partitions
  set gap [expr {6 * $um_per_pixel}]
  foreach name $partitions {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    set groups [dict create]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
      set gaps [list [expr {$y - $y0}] S [expr {$y1 - $y}] N [expr {$x - $x0}] W [expr {$x1 - $x}] E]
      set edge [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
      set pin_name [[$iterm getMTerm] getName]
      set index ""
      regexp {^(.*)\[(\d+)\]$} $pin_name -> pin_name index
      dict lappend groups [list $edge $pin_name] [list [expr {$edge in {S N} ? $x : $y}] $index]
    }
    set labels {}
    dict for {key members} $groups {
      lassign $key edge pin_name
      set positions [lmap member $members {lindex $member 0}]
      set indices [lsearch -all -inline -not [lmap member $members {lindex $member 1}] {}]
      set text $pin_name
      if {[llength $indices]} {
        set text "$pin_name\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
      }
      set low [tcl::mathfunc::min {*}$positions]
      set high [tcl::mathfunc::max {*}$positions]
      lappend labels [list $edge [expr {($low + $high) / 2.0}] $low $high $text]
    }
    set step [expr {($font + 4) * $um_per_pixel}]
    set inset [expr {$font * $um_per_pixel}]
    set labels [merge_crowded $labels $um_per_pixel $font [expr {$y0 + $inset}] [expr {$y1 - $inset}]]
    set low_limit [expr {$y0 + $inset}]
    set high_limit [expr {$y1 - $inset}]
    foreach edge {S N} {
      lassign [row_labels [lsearch -all -inline -index 0 $labels $edge] $um_per_pixel $font] count placed
      if {$count && $edge eq "S"} {
        set low_limit [expr {$y0 + $gap + ($count + 0.5) * $step}]
      } elseif {$count} {
        set high_limit [expr {$y1 - $gap - ($count + 0.5) * $step}]
      }
      foreach label $placed {
        lassign $label centre row text
        if {$edge eq "S"} {
          add_label -position [list $centre [expr {$y0 + $gap + $row * $step}]] -anchor "bottom center" \
            -color $colour -size $font $text
        } else {
          add_label -position [list $centre [expr {$y1 - $gap - $row * $step}]] -anchor "top center" \
            -color $colour -size $font $text
        }
      }
    }
    foreach edge {W E} {
      foreach label [column_labels [lsearch -all -inline -index 0 $labels $edge] $um_per_pixel $font \
          $low_limit $high_limit] {
        lassign $label y text
        if {$edge eq "W"} {
          add_label -position [list [expr {$x0 + $gap}] $y] -anchor "left center" -color $colour -size $font $text
        } else {
          add_label -position [list [expr {$x1 - $gap}] $y] -anchor "right center" -color $colour -size $font $text
        }
      }
    }
  }
}

# Shorten a macro's name, such as g_state[0].g_half[1].u_state.u_macro
# to "state 0.1"
proc macro_label {name} {
  set name [string map {\\ ""} $name]
  regsub {\.u_macro$} $name "" name
  set parts [split $name .]
  set head [lindex $parts 0]
  regsub {^[ug]_} $head "" head
  regsub {\[\d+\]$} $head "" head
  set indices [regexp -all -inline {\[(\d+)\]} $name]
  set numbers [lmap {whole number} $indices {set number}]
  if {[llength $numbers]} {
    return "$head [join $numbers .]"
  }
  return $head
}

# Label each macro, smaller where the name is wider than the macro
proc label_macros {colour size} {
  global block dbu um_per_pixel
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set text [macro_label [$inst getName]]
    set across [expr {([$box xMax] - [$box xMin]) / double($dbu) / $um_per_pixel - 6}]
    set fitted [expr {max(9, min($size, int($size * $across / [text_width $text $size])))}]
    add_label -position [list $x $y] -color $colour -size $fitted $text
  }
}

# Put the title above the die
proc title {text} {
  global die_x0 die_y1 rows line um_per_pixel title_font
  set y [expr {$die_y1 + ([dict get $rows N] + 1) * $line + ($::pin_gap + 4) * $um_per_pixel}]
  add_label -position [list $die_x0 $y] -anchor "bottom left" -color white -size $title_font $text
}

# Set one display control
proc show {control value} {
  if {[catch {gui::set_display_controls $control visible $value}]} {
    progress "no display control $control"
  }
}

# Show cells and pins without wires. The pin markers go with their nets,
# so the nets stay on and only their wire shapes are hidden.
proc base_controls {} {
  show "Nets/*" true
  show "Nets/Power" false
  show "Nets/Ground" false
  show "Shape Types/*" true
  show "Shape Types/Routing/*" false
  show "Instances/Physical/*" false
  show "Misc/Instances/*" false
  show "Misc/Scale bar" true
  show "Misc/Labels" true
  show "Tracks/*" false
  show "Blockages/*" false
  show "Heat Maps/*" false
}

# Save the picture and cut it to 64 colours, which takes about 2 MB to
# about 0.5 MB. Without ImageMagick the picture keeps its full colours.
proc save {name} {
  global out_dir area width
  set path $out_dir/${::level}_$name.png
  gui::fit
  save_image -area $area -width $width $path
  set size [file size $path]
  if {[auto_execok magick] ne ""} {
    exec magick $path -colors 64 -define png:compression-level=9 $path
  } else {
    progress "no ImageMagick, $path left at full colour"
  }
  progress "wrote $path ($size bytes, [file size $path] after reduction)"
}

# Find registers and clock cells
set registers {}
set clock_cells {}
set clock_gates {}
set logic_cells {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match pdcp_* [$master getName]]} {
    lappend partitions [$inst getName]
  }
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set cell [$master getName]
  if {[regexp {^(DECAP|FILLER|TAPCELL|TIE)} $cell]} continue
  if {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
    lappend registers [$inst getName]
    continue
  }
  lappend logic_cells [$inst getName]
  if {[string match ICG* $cell]} {
    lappend clock_gates [$inst getName]
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend clock_cells [$inst getName]
      break
    }
  }
}
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
progress "[llength $registers] registers, [llength $clock_cells] clock buffers and inverters,\
 [llength $clock_gates] clock gates, [llength $clock_nets] clock nets"

# Draw the placement. The GUI leaves out a cell of under three pixels, so
# the top's cells are highlighted instead. The top hides M6 and M7, where
# its partitions' supply pins lie, and keeps their signal pins on M4 and M5.
base_controls
foreach name $registers {
  gui::highlight_inst $name 1
}
set others "grey"
if {$um_per_pixel > 0.2} {
  foreach name $logic_cells {
    gui::highlight_inst $name 2
  }
  set others "cyan"
}
if {[llength $partitions]} {
  show "Misc/Instances/Pins" true
  show "Layers/M6" false
  show "Layers/M7" false
  label_partition_pins "#80d0ff" 11
}
label_macros white $macro_font
label_pins "#f0f080"
title "$level placement: registers yellow, other cells $others, macros labelled, pins by bus"
save place
gui::clear_highlights -1
gui::clear_labels

# Draw the clock tree over a faint cell density
base_controls
show "Nets/*" false
show "Nets/Clock" true
show "Shape Types/Routing/*" true
show "Instances/StdCells/*" false
show "Heat Maps/Placement Density" true
gui::set_heatmap Placement Alpha 35
gui::set_heatmap Placement GridX 2.0
gui::set_heatmap Placement GridY 2.0
gui::set_heatmap Placement rebuild
foreach name $clock_nets {
  gui::highlight_net $name 0
}
foreach name $clock_cells {
  gui::highlight_inst $name 1
}
# Mark each clock gate with a dot, since the cell is a few pixels wide
foreach name $clock_gates {
  gui::highlight_inst $name 4
  set box [[$block findInst $name] getBBox]
  add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -color "#ff3030" -size 18 "\u25cf"
}
label_macros white $macro_font
label_pins "#a0a0a0"
title "$level clock: [llength $clock_nets] nets green, [llength $clock_cells] buffers and\
 inverters yellow, [llength $clock_gates] clock gates red dots"
save route
gui::clear_highlights -1
gui::clear_labels

# Load the gcell grid with the routed wires. The global router skips every
# net that has detailed wires and counts those wires, the supply grid and
# the macros as used tracks, so its map shows how full the routed layout
# is. No layer adjustment is set, since it would count as used tracks too.
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
global_route -allow_congestion
progress "gcell usage of the routed wires loaded"

# Sum the usage of the gcells outside the macros
proc usage_figures {csv} {
  global block dbu
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set file [open $csv]
  gets $file
  set count 0
  set sum 0.0
  set full 0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set inside 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
        set inside 1
        break
      }
    }
    if {$inside} continue
    incr count
    set sum [expr {$sum + $value}]
    if {$value >= 90} {
      incr full
    }
  }
  close $file
  if {!$count} {
    return {0 0}
  }
  return [list [expr {$sum / $count}] [expr {100.0 * $full / $count}]]
}

# Draw the usage of all layers and of each layer in panels, which
# ImageMagick joins in rows. Each panel keeps a margin on the right for the
# legend, which the GUI draws in that corner. Without ImageMagick only the
# panel of all layers is kept, at the full width.
set layers {All}
set top_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
  set routing_level [$layer getRoutingLevel]
  if {$routing_level >= 2 && $routing_level <= $top_level} {
    lappend layers [$layer getName]
  }
}
set columns [expr {$die_width >= 1.4 * $die_height ? 2 : 3}]
set montage [expr {[auto_execok magick] ne ""}]
set panel_width [expr {$montage ? $width / $columns - 8 : $width}]
set panel_scale [expr {$die_width / ($panel_width - 110)}]
set panel_area [list [expr {$die_x0 - 10 * $panel_scale}] [expr {$die_y0 - 10 * $panel_scale}] \
  [expr {$die_x1 + 100 * $panel_scale}] [expr {$die_y1 + 34 * $panel_scale}]]
base_controls
show "Instances/*" false
show "Instances/Macro" true
show "Heat Maps/Routing Congestion" true
gui::set_heatmap Routing ShowLegend 1
set panels {}
foreach layer $layers {
  gui::clear_labels
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  set csv $out_dir/${level}_congestion_$layer.csv
  gui::dump_heatmap Routing $csv
  lassign [usage_figures $csv] mean full
  file delete $csv
  set name [expr {$layer eq "All" ? "$level, all layers" : $layer}]
  set text [format "%s: mean %.0f%%, %.1f%% of gcells \u2265 90%%" $name $mean $full]
  progress [format "usage outside macros, %s: mean %.1f%%, %.1f%% of gcells at 90%% or more" \
    $layer $mean $full]
  add_label -position [list $die_x0 [expr {$die_y1 + 8 * $panel_scale}]] -anchor "bottom left" \
    -color white -size 13 $text
  set path $out_dir/${level}_congestion_$layer.png
  save_image -area $panel_area -width $panel_width $path
  lappend panels $path
  if {!$montage} break
}
set path $out_dir/${level}_congestion.png
if {$montage} {
  set strips {}
  for {set first 0} {$first < [llength $panels]} {incr first $columns} {
    lappend strips ( {*}[lrange $panels $first [expr {$first + $columns - 1}]] -bordercolor black \
      -border 4 -background black +append )
  }
  exec magick {*}[join $strips] -background black -gravity west -append \
    -colors 64 -define png:compression-level=9 $path
  file delete {*}$panels
} else {
  file rename -force [lindex $panels 0] $path
}
progress "wrote $path ([file size $path] bytes) from [llength $panels] panels"
progress "all three pictures written"
