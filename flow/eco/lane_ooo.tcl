# ECO a: out-of-order delivery in the reorder lane

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PDCP_ROOT)/flow/eco/eco_procs.tcl
set out $::env(ECO_DIR)
file mkdir $out
eco_open $::env(ECO_SOURCE_ODB)

# Find the registers that the edit reads or feeds
set park_valid [eco_register u_pipe.park_valid]
set pipe_ev_valid [eco_register u_pipe.ev_valid]
set release_ev_valid [eco_register u_release.ev_valid]
set type_bit [eco_register {u_pipe.ev_data[124]}]
set destination_bit [eco_register {u_pipe.ev_data[128]}]
set park_term [eco_pin_net $park_valid D]
set park_driver [[eco_driver $park_term] getInst]
puts "eco: park term [$park_term getName] from [$park_driver getName]"

# Take upd_ooo and the egress flag in their true polarity
set upd_ooo [eco_true_output {u_pipe.s6_state[115]}]
set upd_ooo_driver [eco_driver_inst $upd_ooo]
puts "eco: upd_ooo [$upd_ooo getName] from [$upd_ooo_driver getName]"
set egress [eco_true_output {u_pipe.s6_state[114]}]
puts "eco: egress [$egress getName] from [[eco_driver_inst $egress] getName]"

# Split the park term into the literals that it ANDs. The park branch is
# the one true literal without the synchronous reset in its fan-in and
# without u_pipe.t_valid, which every term of the hold override reads. The
# hold override can enter inverted, or true as a literal of its own, which
# the timer stage's valid bit then tells from the branch. The literal that
# holds the reset, alone or with the valid bit and the overrides, is split
# down to the net that the reset synchronizer drives. The net named
# u_reset_sync.rst_n_out can carry the reset's complement, so the reset is
# not taken by name.
set reset_n NULL
set resets {}
set branches {}
set holds {}
set valids {}
set branch_sense [dict create]
foreach literal [eco_and_literals $park_term 0 u_reset_sync.*] {
  lassign $literal net true
  if {[eco_comes_from_all $net {u_reset_sync.*} 10]} {
    foreach inner [eco_and_literals $net 1 u_reset_sync.* $true] {
      lassign $inner inner_net inner_true
      if {$inner_true && [eco_comes_from_all $inner_net {u_reset_sync.*} 3]
          && [$inner_net getName] ni $resets} {
        lappend resets [$inner_net getName]
        set reset_n $inner_net
      }
    }
  } elseif {$true && [eco_comes_from_all $net u_pipe.t_valid 12]} {
    # An AND gate that the park's next-cycle copy shares may take the
    # override, the op's valid bit and the branch together. Each of its
    # inputs is then a literal, taken whole, except one that reads the
    # override: a gate of one load there may join the override and the
    # branch, and is split once more, so the branch may enter it inverted.
    set driver [eco_driver_inst $net]
    if {$driver eq "NULL" || [eco_is_flop $driver]
        || ![regexp {^AND\d} [[$driver getMaster] getName]]} {
      lappend holds [$net getName]
      continue
    }
    foreach input [eco_inputs $driver] {
      set sources [eco_source_registers $input 4]
      if {[eco_comes_from_all $input u_pipe.t_valid 12]} {
        foreach inner [eco_and_literals $input 0 u_reset_sync.* 1 0] {
          lassign $inner inner_net inner_true
          if {[eco_comes_from_all $inner_net u_pipe.t_valid 12]} {
            lappend holds [$inner_net getName]
          } elseif {$inner_net ni $branches} {
            lappend branches $inner_net
            dict set branch_sense [$inner_net getName] $inner_true
          }
        }
      } elseif {[llength $sources] == 1 && [lindex $sources 0] eq {u_pipe.s6[109]}} {
        lappend valids [$input getName]
      } elseif {$input ni $branches} {
        lappend branches $input
        dict set branch_sense [$input getName] 1
      }
    }
  } elseif {$true && $net ni $branches} {
    lappend branches $net
    dict set branch_sense [$net getName] 1
  }
}
if {[llength $resets] != 1} {
  eco_fail "[llength $resets] true literals of the park term [$park_term getName] come from the reset synchronizer, not one"
}
if {[llength $branches] > 1} {
  eco_fail "[llength $branches] candidates for the park branch in [$park_term getName], [join [lmap net $branches {$net getName}] { and }]"
}
if {![llength $branches]} {
  eco_fail "no true literal of the park term [$park_term getName] is free of the reset and of u_pipe.t_valid"
}
set park_branch [lindex $branches 0]
set park_branch_true [dict get $branch_sense [$park_branch getName]]
if {[llength $holds]} {
  puts "eco: hold override [join $holds {, }] beside the park branch"
}
if {[llength $valids]} {
  puts "eco: the op's valid bit [join $valids {, }] beside the park branch"
}
puts "eco: reset [$reset_n getName], park branch [$park_branch getName][expr {$park_branch_true ? {} : {, inverted}}]"

# Find the shared selects of the event fields, each as the net whose
# fan-out ends on exactly its group of u_pipe.ev_data bits. A select can
# also feed logic that reaches no bit of u_pipe.ev_data, and only its loads
# towards the group are forced. The handle's group also carries the data of
# other events, and its delivery select is the one whose field gates read
# the op register, which holds the handle.
set selects {
  {handle bits 0 to 4 and 16 to 31} {0-4 16-31} u_pipe.s6
  {bearer, handle bits 5 to 15, COUNT bits 18 to 31} {110-118 5-15 82-95} {}
  {COUNT bits 0 to 11} {64-75} {}
  {COUNT bits 12 to 17} {76-81} {}
}
set select_nets {}
set field_bits 0
foreach {fields ranges data} $selects {
  lassign [eco_find_select u_pipe.ev_data $ranges $fields $data] net loads
  set bits [eco_check_fanout $net $loads {u_pipe.ev_data\[*}]

  # Take the delivery value of the select from the polarity in which it
  # reaches its bits. The fields are zero in the park branch, so only the
  # value that can raise them gives the delivery's fields.
  set sense [eco_select_sense $net $loads "the select of $fields"]
  puts "eco: select [$net getName] of $fields reaches $bits bits of u_pipe.ev_data, [expr {$sense ? "high" : "low"}] for the delivery"
  lappend select_nets $net $loads $sense
  incr field_bits $bits
}

# Check that they cover the 73 bits of bearer, COUNT and handle
if {$field_bits != 73} {
  eco_fail "the selects reach $field_bits bits of u_pipe.ev_data, not 73"
}

# Check that the D nets of the type bit and of destination bit 128 load
# their own flip-flops alone. Destination bit 128 has a select of its own,
# and a query by group finds only its D net, so the edit takes the egress
# flag into that D net.
foreach {register flop} [list {u_pipe.ev_data[124]} $type_bit {u_pipe.ev_data[128]} $destination_bit] {
  if {[llength [eco_loads [eco_pin_net $flop D]]] != 1} {
    eco_fail "the D net of $register has other loads"
  }
}

# Find the handle word, hw_ok OR hd_ok, ahead of u_release.ev_valid as the
# net where u_release.hw_valid and u_release.hd_pend first meet. Repair can
# put buffers between it and its loads, so its loads are those of its
# buffered family.
set release_d [eco_pin_net $release_ev_valid D]
set handle_word [eco_find_meeting $release_d {u_release.hw_valid u_release.hd_pend} \
  "the handle word" 6 9]
set handle_driver [eco_driver_inst $handle_word]
puts "eco: handle word [$handle_word getName] from [$handle_driver getName]"

# Find the engine's release term, the handle word AND output room, as the
# net where the handle word, the output queue and the ops in flight that
# output room counts first meet. It must be a conjunction of literals in one
# polarity: high for the release, or low.
set release_term [eco_find_meeting $release_d {u_release.hw_valid u_release.hd_pend u_output.* u_pipe.s4*} \
  "the engine's release term of a handle word and output room" 10 9]
set term_cone [lmap net [eco_fanin_nets [list $release_term] 9] {$net getName}]
if {[$handle_word getName] ni $term_cone} {
  eco_fail "the release term [$release_term getName] does not read the handle word [$handle_word getName]"
}

# Split a net of the term into the literals that its conjunction takes, each
# as the net, its value in the release and the pin through which it enters
# the term. The split passes AND, NAND, NOR and OR gates whose output has no
# other load, and the term's own gate.
proc term_literals {net want pin root} {
  set driver [eco_driver_inst $net]
  if {$driver ne "NULL" && ![eco_is_flop $driver]
      && [regexp {^(AND|NAND|NOR|OR)\d} [[$driver getMaster] getName] -> kind]
      && ($root || [llength [eco_loads $net]] == 1)} {
    set inverting [expr {$kind in {NAND NOR}}]
    set conjunction [expr {$kind in {AND NOR}}]
    if {$conjunction == $want} {
      set literals {}
      foreach input [$driver getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        lappend literals {*}[term_literals [$input getNet] [expr {$want != $inverting}] $input 0]
      }
      return $literals
    }
  }
  return [list [list $net $want $pin]]
}

# Tell whether a net reads a register of any of some patterns
proc reads_any {net patterns} {
  set registers [eco_source_registers $net 9]
  foreach pattern $patterns {
    if {[llength [lsearch -glob -inline $registers $pattern]]} {
      return 1
    }
  }
  return 0
}

# Tell whether a load leads to the engine's or the context table's
# registers (1), or to an SRAM port without them (0), within six levels,
# stopping at registers and SRAMs; a load that leads to both gives -1
proc engine_side {iterm} {
  set engine 0
  set macro 0
  set seen [dict create]
  set frontier [list $iterm]
  for {set level 0} {$level < 6 && [llength $frontier]} {incr level} {
    set next {}
    foreach load $frontier {
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock]} {
        incr macro
        continue
      }
      if {[eco_is_flop $inst]} {
        set name [eco_plain_name [$inst getName]]
        if {[string match {u_release.*} $name] || [string match {u_context.*} $name]} {
          incr engine
        }
        continue
      }
      foreach net [eco_outputs $inst] {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lappend next {*}[eco_loads $net]
      }
    }
    set frontier $next
  }
  if {$engine && $macro} {
    return -1
  }
  return [expr {$engine > 0}]
}

# Synthesis can merge conditions of the walk into the term: the walked bit,
# the engine's state, the walk select and the context table. The patch
# leaves those as they are and forces only the handle word and room, so the
# term is forced whole where it reads none of the walk, and otherwise each
# of its literals that reads the handle word or room without the walk is
# forced at its loads towards the engine's registers, as the release
# pointer's step reads them too, and not where the state read's stall on
# output room reads it. A literal that reads both is split further, and one that
# can't be split stops the script.
set room_patterns {u_release.hw_* u_release.hd_pend* u_output.* u_pipe.s4* u_handles.*}
set walk_patterns {u_release.word_* u_release.state* u_release.walk_sel* u_release.deliv* u_context.*}
set release_sense -1
foreach sense {1 0} {
  if {[llength [term_literals $release_term $sense NULL 1]] >= 2} {
    set release_sense $sense
  }
}
if {$release_sense < 0} {
  eco_fail "the release term [$release_term getName] is no conjunction of literals in either polarity"
}
set release_points {}
if {![reads_any $release_term $walk_patterns]} {
  set release_points [list [list $release_term $release_sense [eco_loads $release_term]]]
  puts "eco: release term [$release_term getName] from [[eco_driver_inst $release_term] getName], [expr {$release_sense ? "high" : "low"}] for the release, forced at its [llength [eco_loads $release_term]] loads"
} else {
  set pending [term_literals $release_term $release_sense NULL 1]
  while {[llength $pending]} {
    set pending [lassign $pending literal]
    lassign $literal net value pin
    set room [reads_any $net $room_patterns]
    set walk [reads_any $net $walk_patterns]
    if {!$room} continue
    if {!$walk} {
      set engine_loads {}
      foreach iterm [eco_loads $net] {
        set side [engine_side $iterm]
        if {$side < 0} {
          eco_fail "the literal [$net getName] of the release term feeds [[$iterm getInst] getName], which leads to the engine's registers and to an SRAM port"
        }
        if {$side} {
          lappend engine_loads $iterm
        }
      }
      lappend release_points [list $net $value $engine_loads]
      continue
    }
    set inner [term_literals $net $value $pin 0]
    if {[llength $inner] < 2} {
      eco_fail "the literal [$net getName] of the release term [$release_term getName] reads the walk and the handle word or room, and can't be split"
    }
    lappend pending {*}$inner
  }
  if {![llength $release_points]} {
    eco_fail "no literal of the release term [$release_term getName] reads the handle word or room without the walk"
  }
  puts "eco: release term [$release_term getName] from [[eco_driver_inst $release_term] getName], [expr {$release_sense ? "high" : "low"}] for the release, reads the walk and is forced at [llength $release_points] literals: [join [lmap point $release_points {format "%s at %d of %d loads" [[lindex $point 0] getName] [llength [lindex $point 2]] [llength [eco_loads [lindex $point 0]]]}] {, }]"
}

# The handle word's loads outside the release term are read only where the
# walk meets a marked bit, so every one of them must also read the walked
# word, or feed only gates that do, as where repair split a term in two. An
# inverter on the handle word may pass it to gates of the term, which the
# edit leaves to the term's own literals, and to such gates outside it, which
# take the forced word through an inverter of the edit's. The walked bit is a
# 64-to-1 select of the bitmap word, and reaches it within twelve levels.
proc reads_walked_word {load exclude} {
  foreach net [eco_inputs $load] {
    if {$net ne $exclude && [eco_comes_from_all $net {u_release.word_bits*} 12]} {
      return 1
    }
  }
  return 0
}
proc walk_gated {load exclude} {
  if {[reads_walked_word $load $exclude]} {
    return 1
  }
  set output NULL
  foreach pin [$load getITerms] {
    if {[$pin isOutputSignal]} {
      set output [$pin getNet]
    }
  }
  set next_loads [expr {$output eq "NULL" ? {} : [eco_loads $output]}]
  foreach next $next_loads {
    if {![reads_walked_word [$next getInst] $output]} {
      return 0
    }
  }
  return [expr {[llength $next_loads] > 0}]
}
set handle_word_loads {}
set handle_word_inverted_loads {}
set family [list $handle_word]
for {set index 0} {$index < [llength $family]} {incr index} {
  set net [lindex $family $index]
  foreach iterm [eco_loads $net] {
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend family {*}[eco_outputs $load]
      continue
    }
    if {[regexp {^INV} $master]} {
      foreach output [eco_outputs $load] {
        foreach next [eco_loads $output] {
          set next_inst [$next getInst]
          set in_term 0
          foreach next_output [eco_outputs $next_inst] {
            if {[$next_output getName] in $term_cone} {
              set in_term 1
            }
          }
          if {$in_term} continue
          if {![walk_gated $next_inst $output]} {
            eco_fail "the handle word [$handle_word getName] reaches [$load getName], an inverter, and through it [$next_inst getName], which reads no bit of the walked word"
          }
          lappend handle_word_inverted_loads $next
        }
      }
      continue
    }
    set inside 0
    foreach output [eco_outputs $load] {
      if {[$output getName] in $term_cone} {
        set inside 1
      }
    }
    if {$inside} continue
    set walked [walk_gated $load $net]
    if {!$walked} {
      eco_fail "the handle word [$handle_word getName] also feeds [$load getName], which reads no bit of the walked word"
    }
    lappend handle_word_loads $iterm
  }
}
if {![llength $handle_word_loads] && ![llength $handle_word_inverted_loads]} {
  eco_fail "the handle word [$handle_word getName] has no load outside the release term [$release_term getName]"
}
puts "eco: handle word [$handle_word getName] with [llength $handle_word_loads] loads outside the release term, and [llength $handle_word_inverted_loads] behind an inverter"

# The engine's handle read can come from a net of its own where hw_valid and
# hd_pend meet ahead of the handle banks' ports. Such a net must take the
# handle word as a literal of an OR, or of a NOR or an AO or AOI cell, on a
# pin of its own, so that the word forced high forces the net: low where the
# cell inverts, high where not.
proc or_literal_pins {master} {
  if {[regexp {^N?OR\d} $master]} {
    return {A B C D}
  }
  if {[regexp {^AOI?\d+x} $master]} {
    return {B C D}
  }
  return {}
}
set read_words {}
for {set bank 0} {$bank < 4} {incr bank} {
  set macro [eco_inst "u_handles.g_bank\\\[$bank\\\].u_ram.u_macro"]
  set word [eco_find_meeting [eco_pin_net $macro ce_in] {u_release.hw_valid u_release.hd_pend} \
    "the handle word of bank $bank's port" 6 12]
  if {$word eq $handle_word || [$word getName] in [lmap entry $read_words {[lindex $entry 0] getName}]} continue
  set driver [eco_driver_inst $word]
  set master [[$driver getMaster] getName]
  set allowed [or_literal_pins $master]
  foreach pin [$driver getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    if {([eco_comes_from_all $net u_release.hw_valid 8] || [eco_comes_from_all $net u_release.hd_pend 8])
        && [[$pin getMTerm] getName] ni $allowed} {
      eco_fail "the handle word [$word getName] of bank $bank's port enters [$driver getName], a $master, on pin [[$pin getMTerm] getName], which is no literal of its OR"
    }
  }
  set loads [lmap iterm [eco_loads $word] {
    set inside 0
    foreach output [eco_outputs [$iterm getInst]] {
      if {[$output getName] in $term_cone} {
        set inside 1
      }
    }
    if {$inside} continue
    set iterm
  }]
  set inverting [regexp {^(NOR|AOI)} $master]
  lappend read_words [list $word $inverting $loads]
  puts "eco: handle word [$word getName] from [$driver getName] ahead of bank $bank's port, [expr {$inverting ? "low" : "high"}] where the word is, [llength $loads] loads"
}

# Pair the walk select with the context flags
set walk_names [eco_registers_matching {u_release.walk_sel[[]*}]
if {[llength $walk_names] != 24} {
  eco_fail "[llength $walk_names] walk select flip-flops, not 24"
}
set pairs {}
for {set context 0} {$context < 24} {incr context} {
  lappend pairs [eco_register "u_release.walk_sel\[$context\]"] [eco_register "u_context.ctx_ooo\[$context\]"]
}

# Stop here when only the queries are asked for
if {[env_var_equals ECO_QUERY_ONLY 1]} {
  puts "eco: queries done, no edit made"
  exit 0
}

eco_start_route

# Raise the park's event for a bearer with the ooo flag. The valid bit
# takes the park term itself, which the hold and empty-stage overrides clear.
set ev_valid_term [eco_pin_net $pipe_ev_valid D]
set ev_valid_gated [eco_new_net eco_revb_ev_valid]
eco_cell eco_revb_ev_valid AO21x2_ASAP7_75t_L [list $park_driver $pipe_ev_valid] \
  [dict create A1 $park_term A2 $upd_ooo B $ev_valid_term Y $ev_valid_gated]
eco_reconnect [eco_pin $pipe_ev_valid D] $ev_valid_gated

# The fields take the park branch ahead of those overrides, as the RTL's
# event does, so they read the branch term and the synchronous reset of the
# lane. Selects that are low for the delivery take the event's complement.
if {!$park_branch_true} {
  set branch_true_net [eco_new_net eco_revb_park_branch]
  eco_cell eco_revb_park_branch INVx8_ASAP7_75t_L [list [eco_driver_inst $park_branch] $park_driver] \
    [dict create A $park_branch Y $branch_true_net]
  set park_branch $branch_true_net
}
set ooo_event [eco_new_net eco_revb_ooo_event]
eco_cell eco_revb_ooo_event AND3x1_ASAP7_75t_L [list $park_driver $upd_ooo_driver] \
  [dict create A $park_branch B $upd_ooo C $reset_n Y $ooo_event]
set ooo_event_n NULL

proc force_net {name net loads sense event} {
  set driver [[eco_driver $net] getInst]
  set gated [eco_new_net $name]
  set master [expr {$sense ? "OR2x2_ASAP7_75t_L" : "AND2x2_ASAP7_75t_L"}]
  set cell [eco_cell $name $master [list $driver [[lindex $loads 0] getInst]] \
    [dict create A $net B $event Y $gated]]
  foreach iterm $loads {
    eco_reconnect $iterm $gated
  }
  return $cell
}

# Raise a net where the event holds: one AO31 reads the event's three
# literals, so that the late park branch passes one gate on its way to a
# field select
proc raise_net {name net loads} {
  global park_branch upd_ooo reset_n
  set gated [eco_new_net $name]
  set cell [eco_cell $name AO31x2_ASAP7_75t_L [list [eco_driver_inst $net] [[lindex $loads 0] getInst]] \
    [dict create A1 $park_branch A2 $upd_ooo A3 $reset_n B $net Y $gated]]
  foreach iterm $loads {
    eco_reconnect $iterm $gated
  }
  return $cell
}

# Force the D net of the type bit and the field selects to their delivery
# values under the event
set type_term [eco_pin_net $type_bit D]
raise_net eco_revb_type $type_term [eco_loads $type_term]
set index 0
foreach {net loads sense} $select_nets {
  if {$sense} {
    raise_net eco_revb_select_$index $net $loads
  } else {
    if {$ooo_event_n eq "NULL"} {
      set ooo_event_n [eco_new_net eco_revb_ooo_event_n]
      eco_cell eco_revb_ooo_event_n NAND3x1_ASAP7_75t_L [list $park_driver $upd_ooo_driver] \
        [dict create A $park_branch B $upd_ooo C $reset_n Y $ooo_event_n]
    }
    force_net eco_revb_select_$index $net $loads 0 $ooo_event_n
  }
  incr index
}

# Give destination bit 128 the egress flag under the event
set destination_term [eco_pin_net $destination_bit D]
set destination_gated [eco_new_net eco_revb_destination]
eco_cell eco_revb_destination AO21x2_ASAP7_75t_L [list [eco_driver_inst $destination_term] $destination_bit] \
  [dict create A1 $ooo_event A2 $egress B $destination_term Y $destination_gated]
eco_reconnect [eco_pin $destination_bit D] $destination_gated

# Read the flag of the walked context. Each OA222 is low where one of its
# three contexts is walked with its flag set, as both registers give QN.
set groups {}
for {set group 0} {$group < 8} {incr group} {
  set net [eco_new_net eco_revb_walk_group_$group]
  set connections [dict create Y $net]
  set anchors {}
  foreach side {A B C} member {0 1 2} {
    set context [expr {3 * $group + $member}]
    set walk [lindex $pairs [expr {2 * $context}]]
    set flag [lindex $pairs [expr {2 * $context + 1}]]
    dict set connections ${side}1 [eco_pin_net $walk QN]
    dict set connections ${side}2 [eco_pin_net $flag QN]
    lappend anchors $walk $flag
  }
  lappend groups [eco_cell eco_revb_walk_group_$group OA222x2_ASAP7_75t_L $anchors $connections]
}
set clear_nets {}
foreach half {low high} first {0 4} {
  set net [eco_new_net eco_revb_walk_clear_$half]
  set connections [dict create Y $net]
  foreach pin {A B C D} group [lrange $groups $first [expr {$first + 3}]] {
    dict set connections $pin [eco_pin_net $group Y]
  }
  lappend clear_nets $net
  set clear_$half [eco_cell eco_revb_walk_clear_$half AND4x2_ASAP7_75t_L \
    [lrange $groups $first [expr {$first + 3}]] $connections]
}
set walk_ooo [eco_new_net eco_revb_walk_ooo]
eco_cell eco_revb_walk_ooo NAND2x2_ASAP7_75t_L [list $clear_low $clear_high $handle_driver] \
  [dict create A [lindex $clear_nets 0] B [lindex $clear_nets 1] Y $walk_ooo]

# Load the engine's event only for a walk without the flag
set event_term [eco_pin_net $release_ev_valid D]
set event_driver [[eco_driver $event_term] getInst]
set release_gated [eco_new_net eco_revb_release_event]
eco_cell eco_revb_release_event AND3x1_ASAP7_75t_L [list $event_driver $release_ev_valid] \
  [dict create A $event_term B [lindex $clear_nets 0] C [lindex $clear_nets 1] Y $release_gated]
eco_reconnect [eco_pin $release_ev_valid D] $release_gated

# Let a walk with the flag take the release branch without a handle word
# or room, as the patch ORs the flag into both: the handle word's other
# loads take it, and the release term's loads take the term forced to the
# release
set gated [eco_new_net eco_revb_handle_word]
set first_load [lindex [concat $handle_word_loads $handle_word_inverted_loads] 0]
eco_cell eco_revb_handle_word OR2x2_ASAP7_75t_L [list $handle_driver [$first_load getInst]] \
  [dict create A $handle_word B $walk_ooo Y $gated]
foreach iterm $handle_word_loads {
  eco_reconnect $iterm $gated
}
if {[llength $handle_word_inverted_loads]} {
  set gated_n [eco_new_net eco_revb_handle_word_n]
  eco_cell eco_revb_handle_word_n INVx2_ASAP7_75t_L [list $handle_driver [[lindex $handle_word_inverted_loads 0] getInst]] \
    [dict create A $gated Y $gated_n]
  foreach iterm $handle_word_inverted_loads {
    eco_reconnect $iterm $gated_n
  }
}
# Force the handle words ahead of the banks' ports as the one above
set index 0
foreach entry $read_words {
  lassign $entry word inverting loads
  if {![llength $loads]} continue
  set name eco_revb_read_word_$index
  set gated [eco_new_net $name]
  set near [list [eco_driver_inst $word] [[lindex $loads 0] getInst]]
  if {$inverting} {
    eco_cell $name AND3x1_ASAP7_75t_L $near \
      [dict create A $word B [lindex $clear_nets 0] C [lindex $clear_nets 1] Y $gated]
  } else {
    eco_cell $name OR2x2_ASAP7_75t_L $near [dict create A $word B $walk_ooo Y $gated]
  }
  foreach iterm $loads {
    eco_reconnect $iterm $gated
  }
  incr index
}
set index 0
foreach point $release_points {
  lassign $point net value iterms
  set name eco_revb_release_term_$index
  set gated [eco_new_net $name]
  set near [list [eco_driver_inst $net] [[lindex $iterms 0] getInst]]
  if {$value} {
    eco_cell $name OR2x2_ASAP7_75t_L $near [dict create A $net B $walk_ooo Y $gated]
  } else {
    eco_cell $name AND3x1_ASAP7_75t_L $near \
      [dict create A $net B [lindex $clear_nets 0] C [lindex $clear_nets 1] Y $gated]
  }
  foreach iterm $iterms {
    eco_reconnect $iterm $gated
  }
  incr index
}
puts "eco: [dict size $::eco_new] cells added by the edit"

# Legalize, count and route
eco_legalize
eco_count 150 500
eco_route $out/route_drc.rpt

# Time the functional mode on the extracted wires and repair what the edit
# broke. Shift mode is timed in a session of its own afterwards, since the
# two modes' constraints don't mix in one session.
set func_sdc $::env(PDCP_ROOT)/constraints/$::env(DESIGN_NAME)_func.sdc
eco_extract $out/repair.spef
eco_repair $func_sdc $out/repair.spef $out/repair_drc.rpt $::env(ECO_HOLD_MARGIN)

# Count again, write and judge the result
eco_count 150 500
eco_write $out $::env(DESIGN_NAME)
eco_time $func_sdc $out/$::env(DESIGN_NAME).spef
eco_report func
eco_check_layout $out
puts "eco: done"
