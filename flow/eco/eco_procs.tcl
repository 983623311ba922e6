# Procedures of the revision B ECO scripts

# Stop the run with a reason
proc eco_fail {message} {
  puts "eco: FAIL, $message"
  exit 1
}

# Read revision A's routed partition and note what the edit may not change
proc eco_open {odb} {
  read_db $odb
  set block [ord::get_db_block]
  set ::eco_block $block
  set ::eco_dbu [$block getDbUnitsPerMicron]
  set ::eco_touched [dict create]
  set ::eco_new [dict create]
  set ::eco_before [dict create]
  set ::eco_registers [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[eco_has_signal_pins $inst]} {
      dict set ::eco_before $name [list {*}[$inst getLocation] [$inst getOrient] \
        [[$inst getMaster] getName]]
    }
    # Index each flip-flop by its RTL register, ahead of the suffix that
    # synthesis appends to its name
    set plain [eco_plain_name $name]
    set dollar [string first {$} $plain]
    if {$dollar > 0 && [eco_is_flop $inst]} {
      dict lappend ::eco_registers [string range $plain 0 [expr {$dollar - 1}]] $inst
    }
  }
  puts "eco: read [file tail $odb], [dict size $::eco_before] cells with signal pins"

  # Free the filler sites for the new cells; the end of the run fills again
  remove_fillers
}

# Drop the escapes that the database keeps in bit indices
proc eco_plain_name {name} {
  return [string map {\\ {}} $name]
}

proc eco_is_flop {inst} {
  return [regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]
}

proc eco_has_signal_pins {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

# Find objects by name and check what they are
proc eco_register {name {master_pattern SDFH*}} {
  if {![dict exists $::eco_registers $name]} {
    eco_fail "no flip-flop of register $name"
  }
  set insts [dict get $::eco_registers $name]
  if {[llength $insts] != 1} {
    eco_fail "register $name has [llength $insts] flip-flops"
  }
  set inst [lindex $insts 0]
  set master [[$inst getMaster] getName]
  if {![string match $master_pattern $master]} {
    eco_fail "register $name is a $master, not $master_pattern"
  }
  return $inst
}

proc eco_registers_matching {pattern} {
  set found {}
  dict for {name insts} $::eco_registers {
    if {[string match $pattern $name]} {
      lappend found $name
    }
  }
  return [lsort -dictionary $found]
}

proc eco_inst {name {master_pattern *}} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  set master [[$inst getMaster] getName]
  if {![string match $master_pattern $master]} {
    eco_fail "instance $name is a $master, not $master_pattern"
  }
  return $inst
}

proc eco_net {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    eco_fail "no net $name"
  }
  return $net
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco_pin_net {inst pin} {
  set net [[eco_pin $inst $pin] getNet]
  if {$net eq "NULL"} {
    eco_fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

# Return the driving pin of a net, or fail
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  eco_fail "net [$net getName] has no driving cell"
}

# Tell whether a net comes from an instance of a name pattern within some
# levels of logic
proc eco_comes_from {net pattern depth} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    return 0
  }
  if {[string match $pattern [$driver getName]]} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && [eco_comes_from [$iterm getNet] $pattern [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Find objects by what they do

# Return the true output of a register whose flip-flop gives only QN, from
# an inverter on its QN net or behind the buffers on it
proc eco_true_output {register} {
  set flop [eco_register $register]
  foreach iterm [eco_buffered_loads [eco_pin_net $flop QN]] {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      return [eco_pin_net $inst Y]
    }
  }
  eco_fail "no inverter gives the true polarity of $register"
}

# Return the loads of a net and of the buffers behind it, the buffers left out
proc eco_buffered_loads {net} {
  set loads {}
  foreach iterm [eco_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend loads {*}[eco_buffered_loads [eco_pin_net $inst Y]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc eco_outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc eco_inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Split a net into the literals that it ANDs, each a net and 1 for its true
# or 0 for its inverted value. The split passes inverters and buffers, the
# net's own AND, NAND, NOR or OR gate and the gates of these kinds behind it,
# all of them with shared set and otherwise those whose output has no other
# load. It stops at flip-flops and at a net that a register of the pattern
# stop drives within three levels of logic.
proc eco_and_literals {net shared stop {true 1} {root 1}} {
  set driver [eco_driver_inst $net]
  if {$driver eq "NULL" || [eco_is_flop $driver]} {
    return [list [list $net $true]]
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(INV|BUF|HB)} $master -> kind]} {
    set input_true [expr {$kind eq "INV" ? !$true : $true}]
    return [eco_and_literals [lindex [eco_inputs $driver] 0] $shared $stop $input_true $root]
  }
  if {[eco_comes_from_all $net [list $stop] 3]} {
    return [list [list $net $true]]
  }
  set split [expr {$root || $shared || [llength [eco_loads $net]] == 1}]
  if {$split && [regexp {^(AND|NAND|NOR|OR)\d} $master -> kind]} {
    set inverting [expr {$kind in {NAND NOR}}]
    set conjunction [expr {$kind in {AND NOR}}]
    if {$conjunction == $true} {
      set literals {}
      foreach input [eco_inputs $driver] {
        lappend literals {*}[eco_and_literals $input $shared $stop [expr {$true != $inverting}] 0]
      }
      return $literals
    }
  }
  return [list [list $net $true]]
}

# Expand bit ranges such as {128 0-4 16-31}
proc eco_bits {ranges} {
  set bits {}
  foreach range $ranges {
    if {[regexp {^(\d+)-(\d+)$} $range -> first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits $bit
      }
    } else {
      lappend bits $range
    }
  }
  return $bits
}

# Collect the nets ahead of some nets, stopping at flip-flops
proc eco_fanin_nets {nets depth} {
  set cone [dict create]
  set frontier $nets
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      if {[dict exists $cone [$net getName]]} continue
      dict set cone [$net getName] $net
      set driver [eco_driver_inst $net]
      if {$driver ne "NULL" && ![eco_is_flop $driver]} {
        lappend next {*}[eco_inputs $driver]
      }
    }
    set frontier $next
  }
  return [dict values $cone]
}

# Return the flip-flop pins that the fan-out of some loads ends on within
# some levels, each as a list of the instance and the pin, and 1 ahead of
# them when the fan-out reaches a port or goes on past the last level
proc eco_fanout_ends {loads depth} {
  set ends {}
  set open 0
  set seen [dict create]
  set frontier $loads
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach iterm $frontier {
      set inst [$iterm getInst]
      if {[eco_is_flop $inst]} {
        lappend ends [list $inst [[$iterm getMTerm] getName]]
        continue
      }
      foreach net [eco_outputs $inst] {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[llength [$net getBTerms]]} {
          set open 1
        }
        lappend next {*}[eco_loads $net]
      }
    }
    set frontier $next
  }
  if {[llength $frontier]} {
    set open 1
  }
  return [list $open $ends]
}

# Return the loads of a net whose fan-out ends on the D pins of a group of
# flip-flops, given as a dict keyed by their names. Together they must reach
# every flip-flop of the group and nothing else, and each other load must
# reach no bit of the group's register, or the answer is empty.
proc eco_group_loads {net group register depth} {
  set group_loads {}
  set reached [dict create]
  foreach iterm [eco_loads $net] {
    lassign [eco_fanout_ends [list $iterm] $depth] open ends
    set in_group [expr {!$open && [llength $ends]}]
    set in_register 0
    foreach end $ends {
      lassign $end inst pin
      if {[dict exists $group [$inst getName]] && $pin eq "D"} {
        set in_register 1
      } else {
        set in_group 0
        if {[string match "$register\\\[*" [eco_plain_name [$inst getName]]]} {
          set in_register 1
        }
      }
    }
    if {$in_group} {
      lappend group_loads $iterm
      foreach end $ends {
        dict set reached [[lindex $end 0] getName] 1
      }
    } elseif {$in_register} {
      return {}
    }
  }
  if {[dict size $reached] != [dict size $group]} {
    return {}
  }
  return $group_loads
}

# Return another cell of the same type on the same input nets, as gate
# cloning leaves one, or NULL
proc eco_copy_of {inst} {
  set signature [lsort [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    list [[$iterm getMTerm] getName] [[$iterm getNet] getName]
  }]]
  if {![llength $signature]} {
    return NULL
  }
  set master [[$inst getMaster] getName]
  foreach iterm [eco_loads [eco_net [lindex $signature 0 1]]] {
    set other [$iterm getInst]
    if {[$other getName] eq [$inst getName] || [[$other getMaster] getName] ne $master} continue
    set other_signature [lsort [lmap pin [$other getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
      list [[$pin getMTerm] getName] [[$pin getNet] getName]
    }]]
    if {$other_signature eq $signature} {
      return $other
    }
  }
  return NULL
}

# Return the register of the flip-flop that drives a net through buffers
# and inverters, or an empty string
proc eco_buffered_source {net} {
  set driver [eco_driver_inst $net]
  while {$driver ne "NULL" && [regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
    set driver [eco_driver_inst [lindex [eco_inputs $driver] 0]]
  }
  if {$driver eq "NULL" || ![eco_is_flop $driver]} {
    return {}
  }
  return [lindex [split [eco_plain_name [$driver getName]] {$}] 0]
}

# Return the nets that carry a signal through buffers and inverters: the
# net itself, or with upstream set the first net ahead of it that no buffer
# or inverter drives, and every buffer's and inverter's output behind it
proc eco_buffered_family {net {upstream 1}} {
  set driver [eco_driver_inst $net]
  while {$upstream && $driver ne "NULL" && [regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
    set net [lindex [eco_inputs $driver] 0]
    set driver [eco_driver_inst $net]
  }
  set family [list $net]
  for {set index 0} {$index < [llength $family]} {incr index} {
    foreach iterm [eco_loads [lindex $family $index]] {
      set load [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
        lappend family {*}[eco_outputs $load]
      }
    }
  }
  return $family
}

# Count the gates behind a select's loads towards its group, looking through
# buffers and inverters, and those of them that take a bit of a register on
# another input; return both counts
proc eco_gates_reading {loads pattern} {
  set gates 0
  set reading 0
  set pending $loads
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set load [$iterm getInst]
    set own [[$iterm getNet] getName]
    if {[regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
      foreach out [eco_outputs $load] {
        lappend pending {*}[eco_loads $out]
      }
      continue
    }
    incr gates
    foreach input [eco_inputs $load] {
      if {[$input getName] ne $own && [string match $pattern [eco_buffered_source $input]]} {
        incr reading
        break
      }
    }
  }
  return [list $reading $gates]
}

# Find the net that selects a group of a register's bits, as the last net
# ahead of their D pins whose fan-out ends on exactly those pins, apart from
# loads whose fan-out reaches no bit of the register, and return it with the
# loads that lead to the group. Those loads may be copies of a buffer, but
# copies of any other cell mean that the select itself was split and the net
# found is only an input of its copies. A copy of the select's own driver
# means the same. A group that carries the data of several events can have a
# select for each. Given a data register, the one whose gates towards the
# group all take a bit of it is then kept; a select of other data can share a
# gate with it, so meeting the register at one gate is not enough.
proc eco_find_select {register ranges fields {data {}} {depth 6}} {
  set looked_for "$fields of $register (bits [join $ranges {, }])"
  set group [dict create]
  set d_nets {}
  foreach bit [eco_bits $ranges] {
    set flop [eco_register "$register\[$bit\]"]
    dict set group [$flop getName] $bit
    lappend d_nets [eco_pin_net $flop D]
  }
  set exact [dict create]
  foreach net [eco_fanin_nets $d_nets $depth] {
    set loads [eco_group_loads $net $group $register $depth]
    if {[llength $loads]} {
      dict set exact [$net getName] [list $net $loads]
    }
  }

  # Keep the nets whose loads drive no other such net
  set found {}
  dict for {name entry} $exact {
    lassign $entry net loads
    set last 1
    foreach iterm $loads {
      foreach out [eco_outputs [$iterm getInst]] {
        if {[dict exists $exact [$out getName]]} {
          set last 0
        }
      }
    }
    if {$last} {
      lappend found $entry
    }
  }
  foreach entry $found {
    lassign $entry net loads
    foreach iterm $loads {
      set load [$iterm getInst]
      # buffers and inverters that repair put side by side are no split
      if {[regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} continue
      set copy [eco_copy_of $load]
      if {$copy ne "NULL"} {
        eco_fail "the select of $looked_for is split: [$net getName] feeds [$load getName] and its copy [$copy getName]"
      }
    }
  }
  if {[llength $found] > 1 && $data ne ""} {
    set reading [lmap entry $found {
      lassign [eco_gates_reading [lindex $entry 1] "$data\\\[*"] beside gates
      puts "eco: [[lindex $entry 0] getName] selects $looked_for through $gates gates, $beside of them beside bits of $data"
      if {!$gates || $beside != $gates} continue
      set entry
    }]
    puts "eco: [llength $found] nets select $looked_for, [llength $reading] of them with every gate beside bits of $data"
    if {[llength $reading] == 0} {
      eco_fail "no net that selects $looked_for has every gate beside a bit of $data: [join [lmap entry $found {[lindex $entry 0] getName}] { and }]"
    }
    set found $reading
  }
  if {[llength $found] == 0} {
    eco_fail "no net selects $looked_for: none ahead of those D pins reaches exactly them within $depth levels"
  }
  if {[llength $found] > 1} {
    eco_fail "[llength $found] nets select $looked_for: [join [lmap entry $found {[lindex $entry 0] getName}] { and }]"
  }
  lassign [lindex $found 0] select loads
  set side [expr {[llength [eco_loads $select]] - [llength $loads]}]
  if {$side} {
    puts "eco: $side loads of [$select getName] lead away from $fields and keep the select as it is"
  }
  set driver [eco_driver_inst $select]
  if {$driver ne "NULL" && ![string match BUF* [[$driver getMaster] getName]]} {
    set copy [eco_copy_of $driver]
    if {$copy ne "NULL"} {
      eco_fail "the select of $looked_for is split: [$select getName] comes from [$driver getName], which has the copy [$copy getName]"
    }
  }
  return [list $select $loads]
}

# Tell how a cell passes the polarity of an input: 1 when it keeps it, 0
# when it inverts it, or an empty string for a cell that does neither
proc eco_cell_sense {master} {
  if {[regexp {^(INV|NAND|NOR|AOI|OAI|MAJI)} $master]} {
    return 0
  }
  if {[regexp {^(AND|OR|AO|OA|BUF|HB|MAJx)} $master]} {
    return 1
  }
  return {}
}

# Return the polarity in which a net reaches the flip-flops of its fan-out
# through some of its loads, 1 or 0, or stop when paths disagree or pass a
# cell of neither kind
proc eco_select_sense {net loads what {depth 6}} {
  set frontier [lmap iterm $loads {list $iterm 1}]
  set seen [dict create]
  set senses [dict create]
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach entry $frontier {
      lassign $entry iterm sense
      set inst [$iterm getInst]
      if {[eco_is_flop $inst]} {
        dict set senses $sense 1
        continue
      }
      set cell [eco_cell_sense [[$inst getMaster] getName]]
      if {$cell eq ""} {
        eco_fail "$what [$net getName] passes [$inst getName], a [[$inst getMaster] getName] that neither keeps nor inverts it"
      }
      set out_sense [expr {$cell ? $sense : !$sense}]
      foreach out [eco_outputs $inst] {
        if {[dict exists $seen "[$out getName] $out_sense"]} continue
        dict set seen "[$out getName] $out_sense" 1
        foreach load [eco_loads $out] {
          lappend next [list $load $out_sense]
        }
      }
    }
    set frontier $next
  }
  if {[dict size $senses] != 1} {
    eco_fail "$what [$net getName] reaches its flip-flops both inverted and not"
  }
  return [lindex [dict keys $senses] 0]
}

# Collect the registers that feed a net within some levels of logic
proc eco_source_registers {net depth} {
  set registers [dict create]
  set seen [dict create]
  set frontier [list $net]
  for {set level 0} {$level <= $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach current $frontier {
      if {[dict exists $seen [$current getName]]} continue
      dict set seen [$current getName] 1
      set driver [eco_driver_inst $current]
      if {$driver eq "NULL"} continue
      if {[eco_is_flop $driver]} {
        set plain [eco_plain_name [$driver getName]]
        dict set registers [lindex [split $plain {$}] 0] 1
        continue
      }
      lappend next {*}[eco_inputs $driver]
    }
    set frontier $next
  }
  return [dict keys $registers]
}

proc eco_comes_from_all {net patterns depth} {
  set registers [eco_source_registers $net $depth]
  foreach pattern $patterns {
    if {![llength [lsearch -glob -inline $registers $pattern]]} {
      return 0
    }
  }
  return 1
}

# Find the term ahead of a net where the registers of several patterns first
# meet: it comes from all of them within some levels, and no input of its
# driver does within one level less
proc eco_find_meeting {net patterns what {reach 6} {depth 4}} {
  set meeting "where [join $patterns { and }] meet within $reach levels"
  set found {}
  foreach candidate [eco_fanin_nets [list $net] $depth] {
    if {![eco_comes_from_all $candidate $patterns $reach]} continue
    set inner 0
    foreach input [eco_inputs [eco_driver_inst $candidate]] {
      if {[eco_comes_from_all $input $patterns [expr {$reach - 1}]]} {
        set inner 1
      }
    }
    if {!$inner} {
      lappend found $candidate
    }
  }
  if {[llength $found] == 0} {
    eco_fail "no net ahead of [$net getName] is $what, $meeting"
  }
  if {[llength $found] > 1} {
    eco_fail "[llength $found] nets ahead of [$net getName] are $what, $meeting: [join [lmap candidate $found {$candidate getName}] { and }]"
  }
  set term [lindex $found 0]
  set driver [eco_driver_inst $term]
  set copy [eco_copy_of $driver]
  if {$copy ne "NULL"} {
    eco_fail "$what is split: [$term getName] comes from [$driver getName], which has the copy [$copy getName]"
  }
  return $term
}

# Check that every flip-flop that some loads of a net reach through logic
# is one of a register's bits, so that forcing the net at those loads
# changes nothing else, and return their count
proc eco_check_fanout {net loads register_pattern {depth 6}} {
  lassign [eco_fanout_ends $loads $depth] open ends
  if {$open} {
    eco_fail "net [$net getName] reaches a port or further than $depth levels"
  }
  foreach end $ends {
    lassign $end inst pin
    if {![string match $register_pattern [eco_plain_name [$inst getName]]] || $pin ne "D"} {
      eco_fail "net [$net getName] reaches [$inst getName]/$pin"
    }
  }
  return [llength $ends]
}

# Add a net or a cell. A cell is placed at the mean position of the cells
# it serves and legalized later.
proc eco_new_net {name} {
  # End each new net's name with _net, since a netlist reader refuses a net
  # and a cell of one name
  set name ${name}_net
  if {[$::eco_block findNet $name] ne "NULL"} {
    eco_fail "net $name exists already"
  }
  return [odb::dbNet_create $::eco_block $name]
}

proc eco_touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::eco_touched [$net getName] $net
  }
}

proc eco_cell {name master_name near connections} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    eco_fail "no cell $master_name"
  }
  if {[$::eco_block findInst $name] ne "NULL"} {
    eco_fail "instance $name exists already"
  }
  set inst [odb::dbInst_create $::eco_block $master $name]
  set x 0
  set y 0
  foreach anchor $near {
    lassign [$anchor getLocation] ax ay
    incr x $ax
    incr y $ay
  }
  set x [expr {$x / [llength $near]}]
  set y [expr {$y / [llength $near]}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict for {pin net} $connections {
    [eco_pin $inst $pin] connect $net
    eco_touch $net
  }
  dict set ::eco_new $name $inst
  return $inst
}

# Connect a pin to another net
proc eco_reconnect {iterm net} {
  eco_touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  eco_touch $net
}

# Legalize with every old cell locked, so that only new and resized cells
# move into the free sites beside them
proc eco_legalize {} {
  set locked {}
  foreach inst [$::eco_block getInsts] {
    if {[dict exists $::eco_new [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Count the cells added and moved, as the frozen placement check counts
# them, and stop above the budget
proc eco_count {budget_added budget_moved} {
  set added 0
  set moved 0
  foreach inst [$::eco_block getInsts] {
    if {![eco_has_signal_pins $inst]} continue
    set name [$inst getName]
    if {![dict exists $::eco_before $name]} {
      incr added
      continue
    }
    lassign [dict get $::eco_before $name] x y orient
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} {
      incr moved
    }
  }
  set removed 0
  dict for {name record} $::eco_before {
    if {[$::eco_block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  puts "eco: cells added $added, moved $moved, removed $removed"
  if {$added > $budget_added || $moved > $budget_moved || $removed > 0} {
    eco_fail "over the budget of $budget_added added and $budget_moved moved cells, or a cell removed"
  }
}

# Read a mode's constraints on the extracted wires of every corner
proc eco_time {sdc spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
}

proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

proc eco_report {label} {
  set missed {}
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    puts [format "eco: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
      $label $corner $setup [sta::total_negative_slack -max -corner $corner] \
      $hold [sta::total_negative_slack -min -corner $corner]]
    if {$setup < 0 || $hold < 0} {
      lappend missed $corner
    }
  }
  if {[llength $missed]} {
    eco_fail "$label misses setup or hold at [join $missed { and }]"
  }

  # Stop on a slew or load over its limit, which sign-off's electrical check fails
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  puts "eco: $label $slews slew and $loads load violations"
  if {$slews > 0 || $loads > 0} {
    report_check_types -max_slew -max_capacitance -violators -digits 1
    eco_fail "$slews slews and $loads loads over their limits"
  }
}

# Route the nets whose pins changed, with the M5 keep-outs over the SRAM pin
# columns that revision A routed with
proc eco_route {drc_report} {
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_before $name]} continue
    lassign [dict get $::eco_before $name] x y orient master
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y || [[$inst getMaster] getName] ne $master} {
      foreach iterm [$inst getITerms] {
        eco_touch [$iterm getNet]
      }
    }
  }
  foreach inst [dict values $::eco_new] {
    foreach iterm [$inst getITerms] {
      eco_touch [$iterm getNet]
    }
  }
  dict for {name net} $::eco_touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $::eco_touched] nets rerouted"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $drc_report -verbose 1
  set ::eco_touched [dict create]
}

proc eco_start_route {} {
  if {![info exists ::eco_keepouts]} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    source $::env(PLATFORM_DIR)/fastroute.tcl
    source $::env(PDCP_ROOT)/flow/grt_pins.tcl
    set ::eco_keepouts 1
  }
  global_route -start_incremental
}

# Note every cell that repair adds, so that its nets are routed
proc eco_adopt_new {} {
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_before $name] && ![dict exists $::eco_new $name]
        && [eco_has_signal_pins $inst]} {
      dict set ::eco_new $name $inst
    }
  }
}

# Put back every old cell that the repair moved, with its old cell type,
# and return their names. An old cell that the repair widened in place
# over such a cell's site takes its old type too.
proc eco_restore_moved {} {
  set restored {}
  set boxes {}
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_before $name]} continue
    lassign [dict get $::eco_before $name] x y orient master
    lassign [$inst getLocation] nx ny
    if {$nx == $x && $ny == $y && [$inst getOrient] eq $orient} continue
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    lappend restored $name
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $restored]} {
    return {}
  }
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_before $name] || $name in $restored} continue
    set master [lindex [dict get $::eco_before $name] 3]
    if {[[$inst getMaster] getName] eq $master} continue
    set box [$inst getBBox]
    foreach other $boxes {
      lassign $other x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        lappend restored $name
        break
      }
    }
  }
  return $restored
}

# Repair hold and setup on the extracted wires of one mode, then legalize
# and route what changed. With keep_placement set, an old cell that the
# repair moves is put back as it was and kept from the next round of
# repair, until a round moves none.
proc eco_repair {sdc spef drc_report hold_margin {keep_placement 0}} {
  eco_time $sdc $spef
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  puts [format "eco: %s setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d load violations before repair" \
    [file tail $sdc] $setup $hold $slews $loads]
  report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1
  if {$setup >= 0 && $hold >= 0 && $slews == 0 && $loads == 0} {
    return 0
  }
  eco_start_route
  set_dont_use $::env(DONT_USE_CELLS)
  if {$slews > 0 || $loads > 0} {
    report_check_types -max_slew -max_capacitance -violators -digits 1
    repair_design -verbose
  }
  for {set round 1} {$round <= 5} {incr round} {
    if {$setup < 0} {
      repair_timing -setup -verbose
    }
    if {$hold < 0} {
      repair_timing -hold -hold_margin $hold_margin -verbose
    }
    if {!$keep_placement} break
    set restored [eco_restore_moved]
    if {![llength $restored]} break
    puts "eco: repair round $round put back [llength $restored] old cells that it moved or widened onto a moved cell's site, and keeps them: [join $restored {, }]"
    set_dont_touch [get_cells $restored]
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
  }
  eco_adopt_new
  eco_legalize
  eco_route $drc_report
  return 1
}

# Take away the routing keep-outs, fill, join the supplies and write the
# database, DEF, netlist and extraction
proc eco_write {dir name} {
  foreach obstruction [$::eco_block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  file mkdir $dir
  write_db $dir/$name.odb
  write_def $dir/$name.def
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $dir/$name.v
  eco_extract $dir/$name.spef
  puts "eco: $dir/$name.odb, .def, .v and .spef written"
}

# Check the final layout's design rules and antennas
proc eco_check_layout {dir} {
  drt::check_drc -output_file $dir/drc.rpt
  set handle [open $dir/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  set antennas [check_antennas -report_file $dir/antennas.rpt]
  puts "eco: $violations design rule violations, $antennas nets over the antenna ratio"
  if {$violations > 0 || $antennas > 0} {
    eco_fail "the layout has design rule or antenna faults"
  }
}
