# Pins of each level

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr {[$die dx] / double($dbu)}]
set ::die_height [expr {[$die dy] / double($dbu)}]
set die_width $::die_width
set die_height $::die_height

set ::ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend ::ports [$bterm getName]
}

# Ports of a group in bus order: valid, ready, then the rest by bit
proc group_ports {pattern} {
  set names [lsearch -all -inline -regexp $::ports $pattern]
  set head {}
  set tail {}
  foreach name $names {
    if {[regexp {_(valid|ready)$} $name]} {
      lappend head $name
    } else {
      lappend tail $name
    }
  }
  set head [lsort -decreasing $head]
  set tail [lsort -command {apply {{a b} {
    regexp {^(.*?)(\[([0-9]+)\])?$} $a -> base_a - bit_a
    regexp {^(.*?)(\[([0-9]+)\])?$} $b -> base_b - bit_b
    if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
    if {$bit_a eq ""} { set bit_a -1 }
    if {$bit_b eq ""} { set bit_b -1 }
    expr {$bit_a - $bit_b}
  }}} $tail]
  concat $head $tail
}

# Spread a list of groups along one edge from one end to the other, with a
# gap between groups. North and south edges run west to east, the others
# south to north.
proc place_edge {edge groups from to} {
  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  set gap 2.0
  set pitch [expr {($to - $from - $gap * ([llength $groups] - 1)) / double($count + 1)}]
  set layer [expr {$edge in {north south} ? "M5" : "M4"}]
  set position [expr {$from + $pitch}]
  foreach group $groups {
    foreach name $group {
      switch $edge {
        north { set location [list $position $::die_height] }
        south { set location [list $position 0] }
        east { set location [list $::die_width $position] }
        west { set location [list 0 $position] }
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      set position [expr {$position + $pitch}]
    }
    set position [expr {$position + $gap}]
  }
  puts [format "pins: %d on the %s edge from %.2f to %.2f um, pitch %.3f um" $count $edge $from $to $pitch]
}

switch $::env(DESIGN_NAME) {
  pdcp_lane {
    # Every port on the east edge, which faces the centre column: events and
    # timers to the south toward delivery, descriptors to the north
    set groups [list \
      [group_ports {^rel_}] \
      [group_ports {^tmr_}] \
      [group_ports {^(init_done|clk|rst_n|scan_)}] \
      [group_ports {^in_}]]
    place_edge east $groups 2.0 [expr {$die_height - 2.0}]
  }
  pdcp_delivery {
    # Lane 1 on the west, lane 3 on the east, lanes 0 and 2 and the top's
    # logic on the north, the streams on the south in the top's pin order
    place_edge west [list [group_ports {^rel1_}] [group_ports {^tmr1_}]] 2.0 [expr {$die_height - 2.0}]
    place_edge east [list [group_ports {^rel3_}] [group_ports {^tmr3_}]] 2.0 [expr {$die_height - 2.0}]
    place_edge north [list \
      [group_ports {^rel0_}] [group_ports {^tmr0_}] \
      [group_ports {^(cfg_|tick|clk|rst_n|scan_|init_done)}] \
      [group_ports {^tmr2_}] [group_ports {^rel2_}]] 2.0 [expr {$die_width - 2.0}]
    place_edge south [list [group_ports {^egr0_}] [group_ports {^exc_}] [group_ports {^egr1_}]] \
      2.0 [expr {$die_width - 2.0}]
  }
  pdcp_top {
    # The streams on the south edge in the packet processor's order, six M5
    # tracks apart and centred on the die
    set streams [list [group_ports {^egr_0_}] [group_ports {^ing_a_}] [group_ports {^exc_}] \
      [group_ports {^ing_b_}] [group_ports {^egr_1_}]]
    set count [llength [concat {*}$streams]]
    set span [expr {$count * 0.288 + 4 * 2.0}]
    place_edge south $streams [expr {($die_width - $span) / 2.0}] [expr {($die_width + $span) / 2.0}]
    set middle [expr {$die_width / 2.0}]
    place_edge north [list [group_ports {^(clk|rst_n|tb_clk|tb_rst_n)$}]] \
      [expr {$middle - 10.0}] [expr {$middle + 10.0}]
    place_edge west [list [group_ports {^scan_(en|mode|in)}]] 2.0 [expr {$die_height - 2.0}]
    place_edge east [list [group_ports {^scan_out}]] 2.0 [expr {$die_height - 2.0}]
  }
}

# Every port must have found its place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    error "pins: [$bterm getName] has no pin"
  }
}
