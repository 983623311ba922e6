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
set state_ooo [eco_register {u_pipe.s6_state[115]}]
set type_bit [eco_register {u_pipe.ev_data[124]}]
set park_term [eco_pin_net $park_valid D]
set park_driver [[eco_driver $park_term] getInst]
puts "eco: park term [$park_term getName] from [$park_driver getName]"

# Take upd_ooo from the inverter on the QN of s6_state[115]
set upd_ooo NULL
foreach iterm [eco_loads [eco_pin_net $state_ooo QN]] {
  set inst [$iterm getInst]
  if {[string match INV* [[$inst getMaster] getName]]} {
    set upd_ooo [eco_pin_net $inst Y]
    set upd_ooo_driver $inst
  }
}
if {$upd_ooo eq "NULL"} {
  eco_fail "no inverter gives the true polarity of u_pipe.s6_state[115]"
}
puts "eco: upd_ooo [$upd_ooo getName] from [$upd_ooo_driver getName]"

# Take the synchronous reset where the reset synchronizer drives one input
# of the AND2 of the valid bit and the reset ahead of the park term. The net
# named u_reset_sync.rst_n_out in the routed lane carries the reset's
# complement, so it is not used.
set reset_n NULL
set park_branch NULL
foreach iterm [$park_driver getITerms] {
  if {![$iterm isInputSignal]} continue
  set input_driver [[eco_driver [$iterm getNet]] getInst]
  set input_master [[$input_driver getMaster] getName]
  set resets {}
  if {[string match AND2* $input_master]} {
    foreach input [$input_driver getITerms] {
      if {[$input isInputSignal] && [eco_comes_from [$input getNet] u_reset_sync.* 3]} {
        lappend resets [$input getNet]
      }
    }
  }
  if {[llength $resets] == 1} {
    set reset_n [lindex $resets 0]
  } elseif {![string match INV* $input_master]} {
    # Take the park branch as the input that is neither the valid bit with
    # the reset nor the inverted hold
    if {$park_branch ne "NULL"} {
      eco_fail "two candidates for the park branch at [$park_driver getName]"
    }
    set park_branch [$iterm getNet]
  }
}
if {$reset_n eq "NULL" || $park_branch eq "NULL"} {
  eco_fail "no reset or no park branch at [$park_driver getName]"
}
puts "eco: reset [$reset_n getName], park branch [$park_branch getName]"

# Find the shared selects of the event fields. Synthesis built each as a
# term that is high when its fields take their delivery values, so each is
# taken as the net whose fan-out ends on exactly its group of
# u_pipe.ev_data bits.
set selects {
  {destination bit 128, handle bits 0 to 4 and 16 to 31} {128 0-4 16-31}
  {bearer, handle bits 5 to 15, COUNT bits 18 to 31} {110-118 5-15 82-95}
  {COUNT bits 0 to 11} {64-75}
  {COUNT bits 12 to 17} {76-81}
}
set select_nets {}
set field_bits 0
foreach {fields ranges} $selects {
  set net [eco_find_select u_pipe.ev_data $ranges $fields]
  set bits [eco_check_fanout $net {u_pipe.ev_data\[*}]
  puts "eco: select [$net getName] of $fields reaches $bits bits of u_pipe.ev_data"
  lappend select_nets $net
  incr field_bits $bits
}

# Check that they cover the 74 bits of destination, bearer, COUNT and handle
if {$field_bits != 74} {
  eco_fail "the selects reach $field_bits bits of u_pipe.ev_data, not 74"
}

# Find the engine's term for a handle word and output room ahead of
# u_release.ev_valid, where the handle word's valid bit and the output
# queue's pointers first meet
set handle_term [eco_find_meeting [eco_pin_net $release_ev_valid D] {u_release.hw_valid u_output.*} \
  "the engine's term for a handle word and output room"]
set handle_driver [eco_driver_inst $handle_term]
puts "eco: handle term [$handle_term getName] from [$handle_driver getName], [llength [eco_loads $handle_term]] loads"

# Take the engine's term for no handle word as the input of the handle
# term's driver that comes from the handle word's valid bit
set no_handle_nets [lmap net [eco_inputs $handle_driver] {
  if {![eco_comes_from_all $net {u_release.hw_valid} 6]} continue
  set net
}]
if {[llength $no_handle_nets] != 1} {
  eco_fail "[llength $no_handle_nets] inputs of [$handle_driver getName] come from u_release.hw_valid, not one"
}
set no_handle_driver [eco_driver_inst [lindex $no_handle_nets 0]]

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
eco_cell eco_revb_ev_valid AO21x2_ASAP7_75t_R [list $park_driver $pipe_ev_valid] \
  [dict create A1 $park_term A2 $upd_ooo B $ev_valid_term Y $ev_valid_gated]
eco_reconnect [eco_pin $pipe_ev_valid D] $ev_valid_gated

# The fields take the park branch ahead of those overrides, as the RTL's
# event does, so they read the branch term at the park term's AND and the
# synchronous reset of the lane
set ooo_event [eco_new_net eco_revb_ooo_event]
eco_cell eco_revb_ooo_event AND3x1_ASAP7_75t_R [list $park_driver $upd_ooo_driver] \
  [dict create A $park_branch B $upd_ooo C $reset_n Y $ooo_event]

proc or_into_net {name net ooo_event} {
  set driver [[eco_driver $net] getInst]
  set loads [eco_loads $net]
  set gated [eco_new_net $name]
  set cell [eco_cell $name OR2x2_ASAP7_75t_R [list $driver [[lindex $loads 0] getInst]] \
    [dict create A $net B $ooo_event Y $gated]]
  foreach iterm $loads {
    eco_reconnect $iterm $gated
  }
  return $cell
}

# OR the event into the D net of the type bit and into the field selects
or_into_net eco_revb_type [eco_pin_net $type_bit D] $ooo_event
set index 0
foreach net $select_nets {
  or_into_net eco_revb_select_$index $net $ooo_event
  incr index
}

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
  lappend groups [eco_cell eco_revb_walk_group_$group OA222x2_ASAP7_75t_R $anchors $connections]
}
set clear_nets {}
foreach half {low high} first {0 4} {
  set net [eco_new_net eco_revb_walk_clear_$half]
  set connections [dict create Y $net]
  foreach pin {A B C D} group [lrange $groups $first [expr {$first + 3}]] {
    dict set connections $pin [eco_pin_net $group Y]
  }
  lappend clear_nets $net
  set clear_$half [eco_cell eco_revb_walk_clear_$half AND4x1_ASAP7_75t_R \
    [lrange $groups $first [expr {$first + 3}]] $connections]
}
set walk_ooo [eco_new_net eco_revb_walk_ooo]
eco_cell eco_revb_walk_ooo NAND2x1_ASAP7_75t_R [list $clear_low $clear_high $handle_driver] \
  [dict create A [lindex $clear_nets 0] B [lindex $clear_nets 1] Y $walk_ooo]

# Load the engine's event only for a walk without the flag
set release_term [eco_pin_net $release_ev_valid D]
set release_driver [[eco_driver $release_term] getInst]
set release_gated [eco_new_net eco_revb_release_event]
eco_cell eco_revb_release_event AND3x1_ASAP7_75t_R [list $release_driver $release_ev_valid] \
  [dict create A $release_term B [lindex $clear_nets 0] C [lindex $clear_nets 1] Y $release_gated]
eco_reconnect [eco_pin $release_ev_valid D] $release_gated

# Keep a walk with the flag from asking for a handle word. Synthesis built
# the engine's term for no handle word, NOT hw_ok AND NOT hd_ok, as AND2
# copies of two nets, one of them feeding the handle term; each copy is gated.
set no_handle_inputs [lsort [lmap iterm [$no_handle_driver getITerms] {
  if {![$iterm isInputSignal]} continue
  [$iterm getNet] getName
}]]
set copies 0
foreach iterm [eco_loads [eco_net [lindex $no_handle_inputs 0]]] {
  set copy [$iterm getInst]
  if {![string match AND2* [[$copy getMaster] getName]]} continue
  set inputs [lsort [lmap pin [$copy getITerms] {
    if {![$pin isInputSignal]} continue
    [$pin getNet] getName
  }]]
  if {$inputs ne $no_handle_inputs} continue
  set copy_net [eco_pin_net $copy Y]
  set copy_loads [eco_loads $copy_net]
  set gated [eco_new_net eco_revb_no_handle_$copies]
  eco_cell eco_revb_no_handle_$copies AND3x1_ASAP7_75t_R [list $copy] \
    [dict create A $copy_net B [lindex $clear_nets 0] C [lindex $clear_nets 1] Y $gated]
  foreach load $copy_loads {
    eco_reconnect $load $gated
  }
  incr copies
}
puts "eco: $copies copies of the engine's term for no handle word gated"
if {$copies == 0} {
  eco_fail "no copy of the engine's term for no handle word"
}

# Let a walk with the flag clear its marks without a handle word or room
set handle_gated [eco_new_net eco_revb_walk_release]
eco_cell eco_revb_walk_release OR2x2_ASAP7_75t_R [list $handle_driver] \
  [dict create A $handle_term B $walk_ooo Y $handle_gated]
foreach iterm [eco_loads $handle_term] {
  if {[[$iterm getInst] getName] ne "eco_revb_walk_release"} {
    eco_reconnect $iterm $handle_gated
  }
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
